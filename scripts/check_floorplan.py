#!/usr/bin/env python3
"""Floorplan and scan check of the placed layout."""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

from pin_table import PinError, SIDES, read_pins

# Placed utilization band, in percent of the core
# The outline is sized for 58% once the tree and repair buffers are in, so a placed layout sits up to five points
# under it. Above 62% legalization starts to cost timing on this kit.
UTILIZATION_LOW = 53.0
UTILIZATION_HIGH = 62.0
# Final utilization, within a point of the outline's target
FINAL_TOLERANCE = 1.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
HALO_UM = 1.0
BANK_CHANNEL_UM = (5.5, 6.5)
CHAINS = 32
REGISTER_CHAIN = 31
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
MACRO = "fakeregfile_128x64"
MACROS_PER_SLICE = 8
# Pin order
# A group's pins are three 0.048 um M4 or M5 tracks apart, and a corner pin or group ends within 2.5 um of the edge.
PIN_PITCH_UM = 0.144
PIN_LAYERS = {"west": "M4", "east": "M4", "south": "M5"}
CORNER_UM = 2.5

failures = []
pending = {}


def report(name, problems, key=None):
    """Print one check's verdict and keep its problems, unless the pending list names its key."""
    if problems and key in pending:
        print(f"PEND {name}: {len(problems)} problem(s), listed as {key}: {pending[key]}")
        for problem in problems[:10]:
            print(f"     {problem}")
    elif problems:
        print(f"FAIL {name}: {len(problems)} problem(s)")
        for problem in problems[:10]:
            print(f"     {problem}")
        failures.extend(f"{name}: {problem}" for problem in problems)
    else:
        print(f"ok   {name}")


def read_pending(path):
    """Return the pending list's rows as key and reason."""
    rows = {}
    if not os.path.exists(path):
        return rows
    with open(path) as listing:
        for line in listing:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, _, reason = line.partition(" ")
            if not reason.strip():
                raise ValueError(f"pending row '{key}' has no reason")
            rows[key] = reason.strip()
    return rows


def read_lefs(paths):
    """Return each master's size in microns and its pin directions."""
    sizes = {}
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, directions


def sections(text, name):
    """Return the statements of one DEF section, without their leading dash."""
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        return []
    return [part.strip()[1:].strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    """Parse the parts of a DEF that the checks need."""
    with open(path) as stream:
        text = stream.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        rows.append((x, y, count_x, step_x))
    components = {}
    for statement in sections(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        location = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
        components[words[0]] = (words[1], location)
    pins = {}
    for statement in sections(text, "PINS"):
        name = statement.split()[0]
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
        pins[name] = (layer.group(1) if layer else None, (int(place.group(1)), int(place.group(2))) if place else None)
    nets = {}
    for statement in sections(text, "NETS"):
        name = statement.split()[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ", 1)[0])
    supply_layers = set()
    for statement in sections(text, "SPECIALNETS"):
        supply_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))
    regions = {}
    for statement in sections(text, "REGIONS"):
        name = statement.split()[0]
        box = [int(v) for v in re.search(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement).groups()]
        regions[name] = box
    blockages = []
    for statement in sections(text, "BLOCKAGES"):
        if statement.startswith("PLACEMENT"):
            blockages.append([int(v) for v in re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement).groups()])
    return dict(units=units, die=die, rows=rows, components=components, pins=pins, nets=nets,
                supply_layers=supply_layers, regions=regions, blockages=blockages)


def read_config(paths):
    """Return the plain assignments of make includes, a later file overriding an earlier one."""
    settings = {}
    for path in paths:
        with open(path) as config:
            for line in config:
                match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


def slice_of(name):
    """Return the slice index in an instance name, or -1 for shared logic."""
    for part in re.split(r"[./]", name.replace("\\", "")):
        match = re.search(r"(?i)(slice|channel)\D*?(\d+)", part)
        if match:
            return int(match.group(2))
    return -1


def bus_channel(pin):
    """Return the channel of a framer or analyzer pin from its bit index."""
    widths = {"rx_data": 128, "rx_valid": 1, "rx_frame_start": 1, "rx_cm": 14,
              "tx_data": 132, "tx_valid": 1, "tx_event": 8}
    match = re.match(r"(\w+)\[(\d+)\]$", pin)
    if not match or match.group(1) not in widths:
        return None
    return int(match.group(2)) // widths[match.group(1)]


def check_outline(design, sizes, final_target=None, configuration="dinant_dmp"):
    """Check utilization and aspect."""
    units = design["units"]
    die = design["die"]
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    core_x0 = min(row[0] for row in design["rows"])
    core_y0 = min(row[1] for row in design["rows"])
    core_x1 = max(row[0] + row[2] * row[3] for row in design["rows"])
    core_y1 = max(row[1] for row in design["rows"])
    row_height = sizes.get("TAPCELL_ASAP7_75t_L", (0, 0.27))[1]
    core_area = (core_x1 - core_x0) / units * ((core_y1 - core_y0) / units + row_height)
    used = 0.0
    for name, (master, location) in design["components"].items():
        if master not in sizes:
            failures.append(f"utilization: no LEF size for {master}")
            continue
        if master.startswith(("FILLER", "DECAP")):
            continue
        used += sizes[master][0] * sizes[master][1]
    utilization = 100.0 * used / core_area
    aspect = height / width
    print(f"     die {width:.3f} x {height:.3f} um, core {core_area:.1f} um2, cells and macros {used:.1f} um2")
    low, high = UTILIZATION_LOW, UTILIZATION_HIGH
    if final_target is not None:
        low, high = final_target - FINAL_TOLERANCE, final_target + FINAL_TOLERANCE
    report(f"utilization {utilization:.2f}% within {low}..{high}%",
           [] if low <= utilization <= high else [f"utilization {utilization:.2f}%"],
           f"{configuration}.routed_utilization" if final_target is not None else None)
    report(f"aspect {aspect:.3f} (height over width)",
           [] if abs(aspect - ASPECT) <= ASPECT_TOLERANCE else [f"aspect {aspect:.3f}, expected {ASPECT}"])


def check_macros(design, sizes):
    """Check macro halos, grid, bank pairs and orientation."""
    units = design["units"]
    site_x = design["rows"][0][3]
    core_x0 = min(row[0] for row in design["rows"])
    core_y0 = min(row[1] for row in design["rows"])
    row_height = round(sizes.get("TAPCELL_ASAP7_75t_L", (0, 0.27))[1] * units)
    width, height = (round(v * units) for v in sizes[MACRO])
    macros = {name: location for name, (master, location) in design["components"].items() if master == MACRO}
    halo = round(HALO_UM * units)
    keepout = []
    grid = []
    boxes = {}
    for name, location in macros.items():
        if location is None:
            grid.append(f"{name} is not placed")
            continue
        x, y, orient = location
        box = (x, y, x + width, y + height)
        boxes[name] = box
        if (x - core_x0) % site_x or (y - core_y0) % row_height:
            grid.append(f"{name} at ({x / units}, {y / units}) is off the placement grid")
        wanted = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        if not any(b[0] <= wanted[0] and b[1] <= wanted[1] and b[2] >= wanted[2] and b[3] >= wanted[3]
                   for b in design["blockages"]):
            keepout.append(f"{name} has no placement blockage over its {HALO_UM} um halo")
    for name, (master, location) in design["components"].items():
        if master == MACRO or location is None or master not in sizes:
            continue
        x, y = location[0], location[1]
        cell_width, cell_height = (round(v * units) for v in sizes[master])
        for macro, box in boxes.items():
            if x < box[2] + halo and x + cell_width > box[0] - halo and y < box[3] + halo and y + cell_height > box[1] - halo:
                keepout.append(f"{name} lies in the halo of {macro}")
    bands = [name for name in design["regions"] if name.startswith("band_")]
    expected = MACROS_PER_SLICE * len(bands)
    count = [] if bands and len(macros) == expected else [f"{len(macros)} macros for {len(bands)} bands, expected {expected}"]
    report(f"{len(macros)} macros on the placement grid", grid + count)
    report("macro halos and placement blockages", keepout)

    pairs = []
    by_slice = defaultdict(list)
    for name in macros:
        by_slice[slice_of(name)].append(name)
    for index, names in sorted(by_slice.items()):
        names.sort(key=lambda text: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", text)])
        band = design["regions"].get(f"band_{index}")
        if len(names) != MACROS_PER_SLICE or band is None:
            pairs.append(f"slice {index}: {len(names)} macros, band {'found' if band else 'missing'}")
            continue
        for bank in range(MACROS_PER_SLICE // 2):
            west, east = names[2 * bank], names[2 * bank + 1]
            if west not in boxes or east not in boxes:
                continue
            west_box, east_box = boxes[west], boxes[east]
            channel = (east_box[0] - west_box[2]) / units
            if macros[west][2] != "FN" or macros[east][2] != "N":
                pairs.append(f"slice {index} bank {bank}: orientations {macros[west][2]} and {macros[east][2]}, expected FN (MY) and N")
            if west_box[1] != east_box[1]:
                pairs.append(f"slice {index} bank {bank}: the pair is not in one row")
            if not BANK_CHANNEL_UM[0] <= channel <= BANK_CHANNEL_UM[1]:
                pairs.append(f"slice {index} bank {bank}: channel {channel:.3f} um")
            for box in (west_box, east_box):
                if box[3] > band[3] or band[3] - box[3] > halo + 8 * row_height:
                    pairs.append(f"slice {index} bank {bank}: macro not along the north edge of its band")
    report("bank pairs face each other along each band's north edge", pairs)


def channel_spans(design):
    """Return each tributary's span of the edges, from its band or spare pin group, and any faults in them."""
    tributaries = sum(1 for name in design["pins"] if re.fullmatch(r"rx_valid\[\d+\]", name))
    bands = {int(name[5:]): box for name, box in design["regions"].items() if re.fullmatch(r"band_\d+", name)}
    groups = {int(name[5:]): box for name, box in design["regions"].items() if re.fullmatch(r"pins_\d+", name)}
    problems = []
    if not tributaries:
        problems.append("no rx_valid pins in the DEF")
    if not bands or sorted(bands) != list(range(len(bands))):
        problems.append(f"bands found: {sorted(bands)}, expected 0 upwards")
    if sorted(groups) != list(range(len(bands), tributaries)):
        problems.append(f"spare pin groups found: {sorted(groups)}, expected {list(range(len(bands), tributaries))}")
    spans = {**groups, **bands}
    for channel in range(tributaries - 1):
        if channel in spans and channel + 1 in spans and spans[channel][1] < spans[channel + 1][3]:
            problems.append(f"channel {channel} is not north of channel {channel + 1}, or their spans overlap")
    return spans, tributaries, problems


def check_pins(design):
    """Check pin edges and channel order."""
    die = design["die"]
    units = design["units"]
    height = die[3] - die[1]
    sides = []
    spans, tributaries, order = channel_spans(design)
    print(f"     {len([name for name in design['regions'] if name.startswith('band_')])} bands for {tributaries} tributaries")
    for name, (layer, location) in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        if location is None:
            sides.append(f"{name} is not placed")
            continue
        x, y = location
        if name.startswith("rx_") or name == "clk_core":
            wanted = x <= die[0] + units
        elif name.startswith("tx_"):
            wanted = x >= die[2] - units
        else:
            wanted = y <= die[1] + units
        if not wanted:
            sides.append(f"{name} at ({x / units}, {y / units}) is on the wrong edge")
        if name == "clk_core" and y < die[3] - 0.1 * height:
            sides.append(f"clk_core at y {y / units} is not at the north-west corner")
        channel = bus_channel(name)
        if channel is None:
            continue
        if channel not in spans:
            order.append(f"{name} belongs to channel {channel}, which has no band or pin group")
        elif not spans[channel][1] <= y <= spans[channel][3]:
            order.append(f"{name} at y {y / units} lies outside the span of channel {channel}")
    report("pin edges (framer west, analyzer east, register port and scan south, clock north-west)", sides)
    report("framer and analyzer pins in channel order within their bands and pin groups", order)


def bits(bus, width, index=0):
    """Return one slice of a bus in ascending bit order."""
    return [f"{bus}[{bit}]" for bit in range(width * index, width * (index + 1))]


def pin_groups(tributaries):
    """Return the groups of the pin order as side, label and names, each edge in its order."""
    groups = [("west", "clk_core", ["clk_core"])]
    for channel in range(tributaries):
        names = [f"rx_valid[{channel}]", f"rx_frame_start[{channel}]"] + bits("rx_cm", 14, channel) + bits("rx_data", 128, channel)
        groups.append(("west", f"framer {channel}", names))
    for channel in range(tributaries):
        names = [f"tx_valid[{channel}]"] + bits("tx_event", 8, channel) + bits("tx_data", 132, channel)
        groups.append(("east", f"analyzer {channel}", names))
    register = ["scan_en", "clk_reg", "rst_reg_n", "rst_core_n", "reg_req", "reg_we"]
    register += bits("reg_addr", 16) + bits("reg_wdata", 32) + ["reg_ack"] + bits("reg_rdata", 32)
    groups += [("south", "scan_in", bits("scan_in", 32)), ("south", "register port", register),
               ("south", "scan_out", bits("scan_out", 32))]
    return groups


def check_pin_order(design, def_file):
    """Hold every signal pin to its edge, layer, place in the order, pitch and group position."""
    try:
        with open(def_file) as stream:
            units, die, pins = read_pins(stream)
    except PinError as error:
        report("pin order", [f"cannot read the pins: {error}"])
        return
    spans, tributaries, _ = channel_spans(design)
    groups = pin_groups(tributaries)
    pitch = round(PIN_PITCH_UM * units)
    corner = round(CORNER_UM * units)
    found = {pin["name"]: pin for pin in pins}

    def where(pin):
        return f"{pin['name']} at ({pin['centre'][0] / units:.3f}, {pin['centre'][1] / units:.3f})"

    # Match the pins against the order, edge by edge
    side_of = {name: side for side, _, names in groups for name in names}
    problems = [f"{where(pin)} has no place in the pin order" for pin in pins if pin["name"] not in side_of]
    problems += [f"{name} is missing" for name in side_of if name not in found]
    for pin in pins:
        wanted = side_of.get(pin["name"])
        if wanted and pin["side"] is None:
            problems.append(f"{where(pin)} touches no single edge, expected {wanted}")
        elif wanted and pin["side"] != wanted:
            problems.append(f"{where(pin)} is on the {pin['side']} edge, expected {wanted}")
        elif wanted and pin["layer"] != PIN_LAYERS[wanted]:
            problems.append(f"{where(pin)} is on {pin['layer']}, expected {PIN_LAYERS[wanted]}")
    for side in SIDES:
        placed = [pin for pin in pins if pin["side"] == side and side_of.get(pin["name"]) == side]
        placed.sort(key=lambda pin: pin["centre"][0] if side == "south" else -pin["centre"][1])
        expected = [name for edge, _, names in groups if edge == side for name in names
                    if name in found and found[name]["side"] == side]
        for position, (pin, name) in enumerate(zip(placed, expected)):
            if pin["name"] != name:
                problems.append(f"{side} edge, pin {position}: {where(pin)}, expected {name}")
    report("pins in the fixed order on their edges and layers", problems)

    # Check the pitch inside each group
    problems = []
    for side, label, names in groups:
        members = [found[name] for name in names if name in found and found[name]["side"] == side]
        for before, after in zip(members, members[1:]):
            step = after["centre"][0] - before["centre"][0] if side == "south" else before["centre"][1] - after["centre"][1]
            if step != pitch:
                problems.append(f"{label}: {where(after)} is {step / units:.3f} um from {before['name']}")
    report(f"pins of each group {PIN_PITCH_UM} um apart", problems)

    # Check where each group sits
    problems = []
    for side, label, names in groups:
        members = [found[name] for name in names if name in found and found[name]["side"] == side]
        if not members:
            problems.append(f"{label}: no pins on the {side} edge")
            continue
        first, last = members[0], members[-1]
        along = 0 if side == "south" else 1
        middle = (first["centre"][along] + last["centre"][along]) / 2
        if label == "clk_core" and die[3] - first["centre"][1] > corner:
            problems.append(f"{where(first)} is more than {CORNER_UM} um from the north edge")
        elif label == "scan_in" and first["centre"][0] - die[0] > corner:
            problems.append(f"scan_in starts with {where(first)}, more than {CORNER_UM} um from the west edge")
        elif label == "scan_out" and die[2] - last["centre"][0] > corner:
            problems.append(f"scan_out ends with {where(last)}, more than {CORNER_UM} um from the east edge")
        elif label == "register port" and abs(middle - (die[0] + die[2]) / 2) > pitch:
            problems.append(f"register port from {where(first)} to {where(last)} is not centred on the die")
        elif side in ("west", "east") and label != "clk_core":
            channel = int(label.split()[1])
            if channel not in spans:
                problems.append(f"{label}: tributary {channel} has no band or pin group")
                continue
            low, high = spans[channel][1], spans[channel][3]
            outside = [pin for pin in members if not low <= pin["centre"][1] <= high]
            if outside:
                problems.append(f"{label}: {where(outside[0])} and {len(outside) - 1} more lie outside y {low / units:.3f}..{high / units:.3f}")
            if abs(middle - (low + high) / 2) > pitch:
                problems.append(f"{label} from {where(first)} to {where(last)} is not centred on y {(low + high) / 2 / units:.3f}")
    report("clock at the north-west corner, tributary groups centred in their spans, south groups in place", problems)


def trace_chains(design, directions):
    """Follow each scan chain from scan_in to scan_out and check its clock domain."""
    components = design["components"]
    net_of = {}
    loads = defaultdict(list)
    drivers = {}
    for net, terms in design["nets"].items():
        for owner, pin in terms:
            net_of[(owner, pin)] = net
            if owner == "PIN":
                if pin.startswith(("scan_out", "tx_", "reg_ack", "reg_rdata")):
                    loads[net].append((owner, pin))
                else:
                    drivers[net] = (owner, pin)
                continue
            master = components.get(owner, ("", None))[0]
            if directions.get(master, {}).get(pin) == "OUTPUT":
                drivers[net] = (owner, pin)
            else:
                loads[net].append((owner, pin))

    def through_buffers(net, limit=64):
        """Return the driver of a net behind buffers, inverters and clock gates."""
        for _ in range(limit):
            driver = drivers.get(net)
            if driver is None or driver[0] == "PIN":
                return driver
            master = components[driver[0]][0]
            source = "CLK" if master.startswith("ICG") else "A"
            if not re.match(r"(BUF|INV|ICG|CKINV|HB)", master) or (driver[0], source) not in net_of:
                return driver
            net = net_of[(driver[0], source)]
        return None

    def domain(flop):
        root = through_buffers(net_of.get((flop, "CLK")))
        return root[1] if root and root[0] == "PIN" else None

    def first_stage(flop, own):
        source = through_buffers(net_of.get((flop, "D")))
        if source is None:
            return False
        if source[0] == "PIN":
            return source[1].startswith("rst_")
        return components[source[0]][0].startswith("SDFH") and domain(source[0]) != own

    def buffered_loads(net):
        """Return the loads of a net and of the buffers and inverters that it drives."""
        found = []
        pending = [net]
        while pending:
            for term in loads[pending.pop()]:
                # Repair builds some of its buffers from inverter pairs, clock inverters among them.
                if re.match(r"(BUF|HB|INV|CKINV)", components.get(term[0], ("",))[0]) and (term[0], "Y") in net_of:
                    pending.append(net_of[(term[0], "Y")])
                else:
                    found.append(term)
        return found

    scan_flops = {name for name, (master, _) in components.items() if master.startswith("SDFH")}
    plain_flops = [name for name, (master, _) in components.items() if master.startswith(("DFF", "DHL", "DLL"))]
    problems = [f"{name} is not a scan flip-flop" for name in plain_flops]
    seen = set()
    lengths = {}
    for chain in range(CHAINS):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        members = []
        ended = False
        for _ in range(len(scan_flops) + 1000):
            if net is None:
                break
            reached = buffered_loads(net)
            if ("PIN", f"scan_out[{chain}]") in reached:
                ended = True
                break
            following = [term for term in reached if term[1] == "SI" and term[0] in scan_flops]
            if len(following) != 1:
                break
            members.append(following[0][0])
            net = net_of.get((following[0][0], "QN"))
        if not ended:
            problems.append(f"chain {chain} does not reach scan_out[{chain}] (after {len(members)} flops)")
            continue
        domains = {domain(flop) for flop in members}
        wanted = "clk_reg" if chain == REGISTER_CHAIN else "clk_core"
        if domains != {wanted}:
            problems.append(f"chain {chain} has clock domains {sorted(map(str, domains))}, expected {wanted}")
        if members and first_stage(members[-1], wanted):
            problems.append(f"chain {chain} ends on a synchronizer's first stage {members[-1]}")
        seen.update(members)
        lengths[chain] = len(members)
    # Leave out spare flip-flops, whose clock, scan enable and scan input stand on tie cells
    def tied(flop, pin):
        driver = drivers.get(net_of.get((flop, pin)))
        return driver is not None and driver[0] != "PIN" and components[driver[0]][0].startswith(("TIELO", "TIEHI"))

    spares = {flop for flop in scan_flops - seen if all(tied(flop, pin) for pin in ("CLK", "SE", "SI"))}
    if spares:
        print(f"     {len(spares)} spare flip-flops on no chain, with clock, scan enable and scan input tied")
    missed = scan_flops - seen - spares
    if missed:
        problems.append(f"{len(missed)} scan flip-flops on no chain, such as {sorted(missed)[0]}")
    if lengths:
        core = [lengths[c] for c in lengths if c != REGISTER_CHAIN]
        print(f"     chains: core {min(core)}..{max(core)} flops, register {lengths.get(REGISTER_CHAIN)}")
        if core and max(core) - min(core) > 1 + max(core) // 50:
            problems.append(f"core chains unbalanced: {min(core)} to {max(core)} flops")
    report(f"{CHAINS} scan chains, each within one clock domain", problems)


def check_layers(design, settings):
    """Check signal and supply layers against the flow's settings."""
    problems = []
    top = settings.get("MAX_ROUTING_LAYER", "")
    bottom = settings.get("MIN_ROUTING_LAYER", "")
    if top not in SIGNAL_LAYERS or top != SIGNAL_LAYERS[-1]:
        problems.append(f"MAX_ROUTING_LAYER is '{top}', expected M7")
    if bottom not in SIGNAL_LAYERS:
        problems.append(f"MIN_ROUTING_LAYER is '{bottom}', not a signal layer")
    for name, (layer, location) in design["pins"].items():
        if name not in ("VDD", "VSS") and layer not in SIGNAL_LAYERS:
            problems.append(f"pin {name} on {layer}")
        if name in ("VDD", "VSS") and layer not in SUPPLY_LAYERS:
            problems.append(f"supply pin {name} on {layer}")
    missing = [layer for layer in SUPPLY_LAYERS if layer not in design["supply_layers"]]
    if missing:
        problems.append(f"no supply mesh on {', '.join(missing)}")
    report("signals on M1..M7, supply mesh on M8 and M9", problems)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, nargs="+")
    parser.add_argument("--final", action="store_true", help="hold the routed layout to the target utilization")
    parser.add_argument("--pending", default="tb/pending", help="list of misses that may stand")
    parser.add_argument("--name", default="dinant_dmp", help="configuration whose pending rows apply")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    arguments = parser.parse_args()

    pending.update(read_pending(arguments.pending))
    lefs = sorted(glob.glob(os.path.join(arguments.lef_dir, "*.lef")))
    if not lefs:
        print(f"FAIL no LEF files in {arguments.lef_dir}")
        return 1
    print(f"reading {arguments.def_file}")
    sizes, directions = read_lefs(lefs)
    design = read_def(arguments.def_file)
    settings = read_config(arguments.config)
    if not design["rows"] or not design["components"]:
        print("FAIL the DEF has no rows or no components")
        return 1

    final_target = float(settings["TARGET_UTILIZATION"]) if arguments.final else None
    check_outline(design, sizes, final_target, arguments.name)
    check_macros(design, sizes)
    check_pins(design)
    check_pin_order(design, arguments.def_file)
    trace_chains(design, directions)
    check_layers(design, settings)

    if failures:
        print(f"FAILED: {len(failures)} problem(s)")
        return 1
    print("PASSED")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL the check could not run: {error!r}")
        sys.exit(1)
