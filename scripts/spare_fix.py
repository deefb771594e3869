#!/usr/bin/env python3
"""EVENTS clear from spare cells on a routed layout."""

import argparse
import gzip
import math
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_spares import CheckError, centre, read_def, read_lefs  # noqa: E402

VECTORS = 1024
MASK = (1 << VECTORS) - 1
SEED = 7
CHANNELS = 4
EVENT_BITS = 8
SPARE_NAME = re.compile(r"^spare_(m\d+)_([a-z0-9]+)_(\d+)$")

# Each bit takes one OA331 between its gate and its flip-flop, next & (event | ~clear): A1 on the gate's output,
# B1 on the event, B2 on the inverted clear and C1 on the module's constant 1, the other inputs left tied low.
BIT_KIND = "oa331"

# Plan estimates at SS, from the start layout's own paths
# A driver of drive n has about 5 kohm / n, a low-metal wire 0.025 kohm and 0.19 fF per um, and an input 1 fF.
# A gate adds 30 ps of its own and a spare buffer 20 ps.
DRIVE_KOHM = 5.0
WIRE_KOHM_PER_UM = 0.025
WIRE_FF_PER_UM = 0.19
PIN_FF = 1.0
GATE_NS = 0.030
BUFFER_NS = 0.020

# A bit takes a tap of drive 2 or more directly within this distance of its spare. The others are fed by a
# spare buffer within FEED_TAP_UM of the earliest tap, with a second buffer near them when they are farther than
# REPEAT_UM, since a long wire on a one-drive gate or a tree net slows the tap and leaves a slow edge at the OA331.
DIRECT_UM = 25.0
DIRECT_DRIVE = 2.0
FEED_TAP_UM = 25.0
REPEAT_UM = 70.0
# A buffer that already feeds a group is taken again only when no free one stands near a tap
SHARED_NS = 0.100
CLUSTER_UM = 60.0
REPEATER_UM = 45.0
# A buffer of drive 4 on a low-metal wire, with its slow edge at the far end
BUFFER_NS_PER_UM = 0.00025
BUFFER_NS_PER_UM2 = 0.0000030


def drive(master):
    """Drive strength from an ASAP7 cell name: x4 is 4, xp33 is 0.33."""
    match = re.search(r"x(p?)(\d+)", master.split("_")[0])
    if not match:
        return 1.0
    return float("0." + match.group(2)) if match.group(1) else float(match.group(2))


def feed_ns(length, strength=4.0):
    return BUFFER_NS + BUFFER_NS_PER_UM * 4.0 / strength * length + BUFFER_NS_PER_UM2 * length * length


def wire_ns(strength, length, pins=1):
    """Delay that a driver of the given drive sees from added wire and pins, in ns."""
    load = WIRE_FF_PER_UM * length + PIN_FF * pins
    return (DRIVE_KOHM / strength * load + 0.5 * WIRE_KOHM_PER_UM * WIRE_FF_PER_UM * length * length) / 1000.0


def say(text):
    print(f"spare fix: {text}", flush=True)


def register_name(component):
    return component.replace("\\", "").split("$")[0]


def read_functions(paths, wanted):
    """Output pin functions of the wanted cells, from Liberty."""
    functions = {}
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"no Liberty file {path}")
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            text = library.read()
        parts = re.split(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)
        for index in range(1, len(parts), 2):
            name = parts[index]
            if name not in wanted:
                continue
            outputs = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*)', parts[index + 1]):
                if re.search(r'direction\s*:\s*"?output', pin.group(2)):
                    function = re.search(r'\bfunction\s*:\s*"([^"]+)"', pin.group(2))
                    outputs[pin.group(1)] = function.group(1) if function else None
            functions[name] = outputs
    missing = sorted(wanted - set(functions))
    if missing:
        raise CheckError(f"no Liberty cell for {len(missing)} masters, first {missing[0]}")
    return functions


class Layout:
    """Connectivity, places and logic of the start layout."""

    def __init__(self, layout, masters, functions):
        self.units = layout["units"]
        self.components = layout["components"]
        self.masters = masters
        self.nets = {}
        self.net_of = {}
        self.driver = {}
        for net, (pins, use) in layout["nets"].items():
            if use in ("POWER", "GROUND"):
                continue
            self.nets[net] = pins
            for component, pin in pins:
                self.net_of[(component, pin)] = net
                if component != "PIN" and masters[self.components[component][0]]["pins"].get(pin) == "OUTPUT":
                    self.driver[net] = (component, pin)
        self.logic = {}
        self.sources = {}
        for net, (component, pin) in self.driver.items():
            function = functions.get(self.components[component][0], {}).get(pin)
            if function is None or re.search(r"\bIQN?\b", function):
                self.sources[net] = (component, pin)
                continue
            inputs = sorted(set(re.findall(r"[A-Za-z_]\w*", function)))
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b1\b", "MASK", expression)
            self.logic[net] = (component, inputs, compile(expression, net, "eval"))
        self.order = self.sort()

    def sort(self):
        order = []
        state = {}
        for start in self.logic:
            if state.get(start):
                continue
            stack = [(start, False)]
            while stack:
                net, done = stack.pop()
                if done:
                    state[net] = 2
                    order.append(net)
                    continue
                if state.get(net) == 2:
                    continue
                if state.get(net) == 1:
                    raise CheckError(f"combinational loop through {net}")
                state[net] = 1
                stack.append((net, True))
                component, inputs, _ = self.logic[net]
                for pin in inputs:
                    source = self.net_of.get((component, pin))
                    if source in self.logic and state.get(source) != 2:
                        stack.append((source, False))
        return order

    def place(self, component):
        return centre(self.components[component], self.masters, self.units)

    def simulate(self, registers, rng):
        """Values of every net for the given register states, the rest random."""
        value = {}
        for net, (component, pin) in self.sources.items():
            state = registers.get(register_name(component))
            if state is None:
                state = rng.getrandbits(VECTORS)
            value[net] = (~state) & MASK if pin == "QN" else state
        for net, (component, pin) in ((net, pins[0]) for net, pins in self.nets.items() if pins and pins[0][0] == "PIN"):
            value.setdefault(net, rng.getrandbits(VECTORS))
        for net in self.order:
            component, inputs, code = self.logic[net]
            scope = {"MASK": MASK}
            for pin in inputs:
                scope[pin] = value.get(self.net_of.get((component, pin)), 0)
            value[net] = eval(code, {}, scope) & MASK
        return value


def slice_registers(channel, rng):
    """Register states that hit the slice's CTRL often, and the clear that the patched RTL decodes from them."""
    prefix = f"g_slice[{channel}].u_slice.u_regs."
    page = channel + 1
    addresses = []
    for _ in range(VECTORS):
        draw = rng.random()
        if draw < 0.5:
            addresses.append(page << 12)
        elif draw < 0.75:
            addresses.append((page << 12) | rng.randrange(8))
        else:
            addresses.append(rng.randrange(1 << 16))
    registers = {
        prefix + "req_valid": rng.getrandbits(VECTORS) | rng.getrandbits(VECTORS),
        prefix + "req_write": rng.getrandbits(VECTORS),
        prefix + "req_wdata[1]": rng.getrandbits(VECTORS),
        prefix + "rst_local": rng.getrandbits(VECTORS) & rng.getrandbits(VECTORS),
    }
    for bit in range(16):
        registers[prefix + f"req_addr[{bit}]"] = sum(1 << k for k, address in enumerate(addresses) if address >> bit & 1)
    select_ctrl = sum(1 << k for k, address in enumerate(addresses) if address == page << 12)

    # clear_events = write & select_ctrl & req_wdata[1], and the reset clears EVENTS as well
    clear = registers[prefix + "req_valid"] & registers[prefix + "req_write"] & select_ctrl & registers[prefix + "req_wdata[1]"]
    return registers, clear | registers[prefix + "rst_local"]


def find_change(layout, channels):
    """Taps of the clear, and each EVENTS bit's hold pins, found by simulation of the start layout."""
    registers_of = {register_name(name): name for name in layout.components}
    taps = []
    bits = []
    for channel in range(channels):
        rng = random.Random(SEED + channel)
        registers, clear = slice_registers(channel, rng)
        for name in registers:
            if name not in registers_of:
                raise CheckError(f"no register {name} in the layout")
        value = layout.simulate(registers, rng)
        found = {"+": 0, "-": 0}
        for net, vector in value.items():
            for polarity, wanted in (("+", clear), ("-", (~clear) & MASK)):
                if vector == wanted and net in layout.driver:
                    taps.append((channel, net, polarity))
                    found[polarity] += 1
        say(f"slice {channel}: {found['+']} nets carry the reset or clear, {found['-']} its inverse")
        if not found["+"] and not found["-"]:
            raise CheckError(f"slice {channel}: no net of the layout carries the clear")

        # Hold pins: inputs of the flip-flop's D gate whose net follows the flip-flop's state
        for bit in range(EVENT_BITS):
            flop = registers_of.get(f"g_slice[{channel}].u_slice.u_regs.events[{bit}]")
            if flop is None:
                raise CheckError(f"slice {channel}: no EVENTS flip-flop {bit}")
            d_net = layout.net_of.get((flop, "D"))
            q_net = layout.net_of.get((flop, "QN"))
            gate = layout.driver.get(d_net, (None,))[0]
            if gate is None or q_net is None:
                raise CheckError(f"{flop} has no D gate or no output net")
            state = (~value[q_net]) & MASK
            hold_pins = [pin for (component, pin), net in layout.net_of.items()
                         if component == gate and net != d_net and value.get(net) == state]
            if not hold_pins:
                raise CheckError(f"{gate} has no input that follows {flop}")
            hold_net = layout.net_of[(gate, hold_pins[0])]
            if any(layout.net_of[(gate, pin)] != hold_net for pin in hold_pins):
                raise CheckError(f"{gate} takes {flop}'s state from several nets")
            # The bit's event reaches the gate on a net of its own, which the fix takes as well
            tx_flop = registers_of.get(f"g_slice[{channel}].u_slice.u_regs.tx_event[{bit}]")
            if tx_flop is None:
                raise CheckError(f"slice {channel}: no tx_event flip-flop {bit}")
            tx_state = (~value[layout.net_of[(tx_flop, "QN")]]) & MASK
            tx_nets = sorted({net for (component, pin), net in layout.net_of.items()
                              if component == gate and net != d_net and value.get(net) == tx_state})
            if len(tx_nets) != 1:
                raise CheckError(f"{gate} takes {tx_flop}'s state on {len(tx_nets)} nets, expected 1")
            bits.append({"channel": channel, "bit": bit, "flop": flop, "gate": gate, "next": d_net,
                         "event": tx_nets[0], "state": hold_net})
    return taps, bits


def read_slack(path):
    """Worst slack and latest arrival in ns of every tap net and EVENTS flip-flop, from the timer."""
    slack = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("\t")
        if line.startswith("#") or not line.strip():
            continue
        if len(words) != 4:
            raise CheckError(f"{path}:{number}: cannot read {line!r}")
        try:
            slack[(words[0], words[1])] = (float(words[2]), float(words[3]))
        except ValueError:
            raise CheckError(f"{path}:{number}: cannot read {line!r}")
    return slack


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def nearest(layout, net, point):
    places = [layout.place(component) for component, _ in layout.nets[net] if component != "PIN"]
    return min(places, key=lambda place: distance(place, point))


def free_spares(layout):
    spares = {}
    for name, (master, *_rest) in layout.components.items():
        match = SPARE_NAME.match(name)
        if not match or match.group(2) not in (BIT_KIND, "buffer", "inverter"):
            continue
        module = match.group(1)
        ties = {f"spare_{module}_low", f"spare_{module}_high"}
        inputs = [pin for pin, direction in layout.masters[master]["pins"].items() if direction == "INPUT"]
        if all(layout.net_of.get((name, pin)) in ties for pin in inputs):
            spares[name] = {"kind": match.group(2), "module": module, "place": layout.place(name), "inputs": inputs}
    return spares


def plan(layout, taps, bits, slack, reach):
    """Bind each bit to the free OA331 nearest its flip-flop and feed it the inverted clear.

    A bit whose spare stands near a strong tap takes it directly. The other bits of a slice are grouped, and each
    group is fed by a spare buffer beside the tap of earliest arrival that the estimate below favours, with a
    second buffer near the group when it is far away.
    """
    spares = free_spares(layout)
    gates = {name: about for name, about in spares.items() if about["kind"] == BIT_KIND}
    buffers = {name: about for name, about in spares.items() if about["kind"] == "buffer"}
    inverters = {name: about for name, about in spares.items() if about["kind"] == "inverter"}
    say(f"{len(gates)} free {BIT_KIND}, {len(buffers)} buffer and {len(inverters)} inverter spares")
    inverse_taps = [(channel, net) for channel, net, polarity in taps if polarity == "-"
                    and drive(layout.components[layout.driver[net][0]][0]) >= DIRECT_DRIVE]
    # A group may also start from a tap of the clear itself through a spare inverter
    source_taps = [(channel, net, polarity) for channel, net, polarity in taps
                   if drive(layout.components[layout.driver[net][0]][0]) >= DIRECT_DRIVE]
    rows = []
    used = set()
    tapped = set()

    # Nearest free OA331 to each flip-flop, the bits of least slack first
    for entry in sorted(bits, key=lambda entry: slack[("D", entry["flop"])][0]):
        anchor = layout.place(entry["flop"])
        nearby = sorted((distance(about["place"], anchor), spare) for spare, about in gates.items() if spare not in used)
        entry["output_length"], entry["spare"] = nearby[0]
        used.add(entry["spare"])
        entry["place"] = gates[entry["spare"]]["place"]
        d_slack, d_arrival = slack[("D", entry["flop"])]
        entry["required"] = d_slack + d_arrival
        entry["source_length"] = distance(entry["place"], layout.place(entry["gate"]))

    # Direct taps near the spare, each tap taken once
    for entry in bits:
        options = []
        for channel, net in inverse_taps:
            if channel != entry["channel"] or net in tapped:
                continue
            length = distance(entry["place"], nearest(layout, net, entry["place"]))
            if length <= DIRECT_UM:
                tap_slack, tap_arrival = slack[("tap", net)]
                options.append((tap_arrival, length, net))
        if options:
            tap_arrival, length, net = min(options)
            tapped.add(net)
            entry.update(tap=net, tap_length=length, feed="-",
                         estimate=entry["required"] - tap_arrival - wire_ns(DIRECT_DRIVE, length) - GATE_NS)

    # Groups of the other bits of each slice
    groups = []
    for entry in sorted((entry for entry in bits if "tap" not in entry), key=lambda entry: entry["required"]):
        for group in groups:
            if group["channel"] == entry["channel"] and distance(group["place"], entry["place"]) <= CLUSTER_UM:
                group["bits"].append(entry)
                break
        else:
            groups.append({"channel": entry["channel"], "place": entry["place"], "bits": [entry]})

    # Feed each group from a buffer beside an early tap, with a repeater near a far group
    # A buffer that already feeds a group of the slice may feed the next one too.
    sources = []
    for index, group in enumerate(groups):
        spread = max(distance(group["place"], entry["place"]) for entry in group["bits"])
        required = min(entry["required"] for entry in group["bits"])
        best = None
        for source in sources:
            if source["channel"] != group["channel"]:
                continue
            length = distance(source["place"], group["place"]) + spread
            estimate = required - source["start"] - feed_ns(length) - GATE_NS - SHARED_NS
            if best is None or estimate > best[0]:
                best = (estimate, source["buffer"], source["tap"], source["tap_length"], source["start"], source)
        for buffer, about in list(buffers.items()) + list(inverters.items()):
            if buffer in used:
                continue
            strength = 4.0 if about["kind"] == "buffer" else 2.0
            for channel, net, polarity in source_taps:
                if channel != group["channel"] or (polarity == "-") != (about["kind"] == "buffer"):
                    continue
                tap_length = distance(about["place"], nearest(layout, net, about["place"]))
                if tap_length > FEED_TAP_UM:
                    continue
                tap_slack, tap_arrival = slack[("tap", net)]
                start = tap_arrival + wire_ns(drive(layout.components[layout.driver[net][0]][0]), tap_length)
                length = distance(about["place"], group["place"]) + spread
                estimate = required - start - feed_ns(min(length, REPEAT_UM), strength) - GATE_NS
                if length > REPEAT_UM:
                    estimate -= feed_ns(length - REPEAT_UM)
                if best is None or estimate > best[0]:
                    best = (estimate, buffer, net, tap_length, start, None)
        if best is None:
            raise CheckError(f"slice {group['channel']}: no free buffer within {FEED_TAP_UM} um of a tap")
        estimate, buffer, net, tap_length, start, shared = best

        # Repeaters along the way to a far group, one every REPEAT_UM at most
        starts = {**buffers, **inverters}
        origin = starts[buffer]["place"]
        target = group["place"]
        stages = math.ceil(distance(origin, target) / REPEAT_UM)
        repeaters = []
        for stage in range(1, stages):
            point = (origin[0] + (target[0] - origin[0]) * stage / stages,
                     origin[1] + (target[1] - origin[1]) * stage / stages)
            free = sorted((distance(about["place"], point), other) for other, about in buffers.items()
                          if other not in used and other != buffer and other not in repeaters)
            if not free or free[0][0] > REPEATER_UM:
                raise CheckError(f"slice {group['channel']}: no free buffer within {REPEATER_UM} um of {point}")
            repeaters.append(free[0][1])
        places = [origin] + [buffers[other]["place"] for other in repeaters]
        strengths = [4.0 if buffer in buffers else 2.0] + [4.0] * len(repeaters)
        estimate = required - start - GATE_NS - feed_ns(distance(places[-1], target) + spread, strengths[-1])
        for first, second, strength in zip(places, places[1:], strengths):
            estimate -= feed_ns(distance(first, second), strength)
        if shared:
            source = shared["net"]
        else:
            used.add(buffer)
            source = f"eco2_slice{group['channel']}_clear_{index}"
            rows += [("net", source, "-", "-"), ("spare", buffer, "A", net), ("spare", buffer, "Y", source)]
            sources.append({"channel": group["channel"], "buffer": buffer, "place": starts[buffer]["place"],
                            "tap": net, "tap_length": tap_length, "start": start, "net": source})
        fed = source
        for number, repeater in enumerate(repeaters):
            used.add(repeater)
            driven = f"eco2_slice{group['channel']}_clear_{index}_{number}"
            rows += [("net", driven, "-", "-"), ("spare", repeater, "A", fed), ("spare", repeater, "Y", driven)]
            fed = driven
        say(f"slice {group['channel']}: buffer {buffer} takes tap {net} at {tap_length:.1f} um and feeds "
            f"{len(group['bits'])} bits{' through ' + ', '.join(repeaters) if repeaters else ''}, estimated slack "
            f"{estimate * 1000:.0f} ps")
        for entry in group["bits"]:
            last = starts[repeaters[-1] if repeaters else buffer]["place"]
            entry.update(tap=fed, tap_length=distance(last, entry["place"]),
                         feed=",".join([buffer] + repeaters), estimate=estimate)

    # Wire each bit
    for entry in bits:
        spare = entry["spare"]
        new_net = f"eco2_slice{entry['channel']}_events_{entry['bit']}"
        rows += [("net", new_net, "-", "-"), ("spare", spare, "A1", entry["next"]), ("spare", spare, "B1", entry["event"]),
                 ("spare", spare, "B2", entry["tap"]), ("spare", spare, "C1", f"spare_{gates[spare]['module']}_high"),
                 ("spare", spare, "Y", new_net), ("move", entry["flop"], "D", new_net)]
        entry.update(kind=BIT_KIND, path_slack=entry["estimate"], load_slack=0.0)
        say(f"slice {entry['channel']} bit {entry['bit']}: {spare} {entry['output_length']:.1f} um from the "
            f"flip-flop, clear from {entry['tap']} at {entry['tap_length']:.1f} um, estimated slack "
            f"{entry['estimate'] * 1000:.0f} ps")
    return rows


def identifier_fix(layout):
    """Identifier bit 0 takes back the data net that release 2.1 gated."""
    flop = next((name for name in layout.components if register_name(name) == "u_reg_core.local_rdata[0]"), None)
    if flop is None:
        raise CheckError("no identifier data flip-flop u_reg_core.local_rdata[0]")
    gate, _ = layout.driver[layout.net_of[(flop, "D")]]
    if not gate.startswith("eco1_identifier"):
        raise CheckError(f"{flop} is driven by {gate}, not by release 2.1's identifier gate")
    master = layout.components[gate][0]
    inputs = [(pin, layout.net_of.get((gate, pin))) for pin, direction in layout.masters[master]["pins"].items()
              if direction == "INPUT"]
    old = [net for pin, net in inputs if net and not net.startswith("eco1_identifier")]
    if len(old) != 1:
        raise CheckError(f"{gate} has {len(old)} inputs from release 2.0's logic, expected 1")
    say(f"identifier bit 0: {flop} D moves from {gate} back to {old[0]}")
    return [("move", flop, "D", old[0])]


def wiring_levels(path, names):
    """Highest routing level of each named net's wires and vias in a DEF."""
    levels = {name: 0 for name in names}
    net = None
    section = False
    with open(path, encoding="latin-1") as layout:
        for line in layout:
            if not section:
                section = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                net = name if name in levels else None
            if net is None:
                continue
            for layer in re.findall(r"(?:ROUTED|NEW)\s+M(\d+)", stripped):
                levels[net] = max(levels[net], int(layer))
            for lower, upper in re.findall(r"\bVIA(\d)(\d)", stripped):
                levels[net] = max(levels[net], int(upper))
            if stripped.endswith(";"):
                net = None
    return levels


def check_rewired(layout, rows, path, top_level):
    """Nets that lose a pin are routed anew, so their start wires must lie on the fix's layers."""
    rewired = set()
    for kind, instance, pin, net in rows:
        if kind in ("spare", "move") and pin != "Y":
            old = layout.net_of.get((instance, pin))
            if old:
                rewired.add(old)
    levels = wiring_levels(path, rewired)
    high = sorted(net for net, level in levels.items() if level > top_level)
    say(f"{len(rewired)} nets lose a pin, the highest wired on M{max(levels.values(), default=0)}")
    if high:
        raise CheckError(f"{len(high)} nets that lose a pin are wired above M{top_level}, first {high[0]}")


def main():
    parser = argparse.ArgumentParser(description="EVENTS clear from spare cells")
    parser.add_argument("step", choices=("find", "plan"))
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--channels", type=int, default=CHANNELS)
    parser.add_argument("--slack", help="tab-separated kind, name, slack in ns, from the timer")
    parser.add_argument("--top-level", type=int, default=4, help="highest metal of the fix's wires")
    parser.add_argument("--reach", type=float, default=40.0, help="distance in um within which spares are tried")
    parser.add_argument("--output", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef)
        say(f"reading {args.layout}")
        start = read_def(args.layout)
        used = {master for master, *_rest in start["components"].values()
                if "OUTPUT" in masters.get(master, {}).get("pins", {}).values()}
        functions = read_functions(args.lib, used - {"fakeregfile_128x64"})
        layout = Layout(start, masters, functions)
        say(f"{len(layout.logic)} gate outputs and {len(layout.sources)} register or macro outputs")
        taps, bits = find_change(layout, args.channels)

        if args.step == "find":
            with open(args.output, "w") as output:
                output.write("# Generated by scripts/spare_fix.py find: nets of the clear and the EVENTS flip-flops\n")
                for channel, net, polarity in taps:
                    output.write(f"tap\t{net}\n")
                for entry in bits:
                    output.write(f"D\t{entry['flop']}\n")
            say(f"wrote {len(taps)} taps and {len(bits)} flip-flops to {args.output}")
            return 0

        if not args.slack:
            raise CheckError("plan needs --slack")
        slack = read_slack(args.slack)
        for channel, net, polarity in taps:
            if ("tap", net) not in slack:
                raise CheckError(f"no slack for tap {net}")
        rows = plan(layout, taps, bits, slack, args.reach)
        rows += identifier_fix(layout)
        check_rewired(layout, rows, args.layout, args.top_level)
        with open(args.output, "w") as output:
            output.write("# Generated by scripts/spare_fix.py plan: nets to make and pins to connect\n")
            for row in rows:
                output.write("\t".join(row) + "\n")
        if args.report:
            with open(args.report, "w") as report:
                report.write("slice\tbit\tkind\tspare\tbuffer\ttap\ttap_um\tflop_um\tgate_um\tbit_slack_ps\n")
                for entry in bits:
                    report.write(f"{entry['channel']}\t{entry['bit']}\t{entry['kind']}\t{entry['spare']}\t"
                                 f"{entry['feed']}\t{entry['tap']}\t"
                                 f"{entry['tap_length']:.1f}\t{entry['output_length']:.1f}\t{entry['source_length']:.1f}\t"
                                 f"{entry['path_slack'] * 1000:.0f}\n")
        say(f"wrote {len(rows)} lines to {args.output}")
    except CheckError as error:
        say(f"cannot run: {error}")
        say("FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
