#!/usr/bin/env python3
# Scan shift check

import argparse
import random
import re
import sys
from pathlib import Path

CHAINS = 32
REGISTER_CHAIN = 31
MARGIN = 64

STATEMENT = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)")
PIN_NAME = re.compile(r"(?:^|,)\s*\.(\w+)\s*\(")
ASSIGN = re.compile(r"^assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]']+)$")
DECLARATION = re.compile(r"^(input|output|inout|wire)\b")
CHAIN_LINE = re.compile(r"^(\d+) (\S+)$")


class CheckError(Exception):
    pass


def say(text):
    print(f"scan_shift: {text}", flush=True)


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return name


def read_chains(path):
    if not path.is_file():
        raise CheckError(f"no chain file {path}")
    chains = {chain: [] for chain in range(CHAINS)}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = CHAIN_LINE.match(line)
        if not match or int(match.group(1)) >= CHAINS:
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        chains[int(match.group(1))].append(match.group(2).replace("\\", ""))
    return chains


def read_netlist(path):
    if not path.is_file():
        raise CheckError(f"no netlist {path}")
    text = re.sub(r"//[^\n]*", "", path.read_text())
    cells = {}
    loads = {}
    drivers = {}
    aliases = {}
    in_module = False
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if statement.startswith("endmodule"):
            in_module = False
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        if statement.startswith("module "):
            if in_module:
                raise CheckError("more than one module in the netlist")
            in_module = True
            continue
        if DECLARATION.match(statement):
            continue
        match = ASSIGN.match(statement)
        if match:
            aliases.setdefault(plain(match.group(2)), []).append(plain(match.group(1)))
            continue
        match = STATEMENT.match(statement)
        if not match or not in_module:
            raise CheckError(f"cannot read netlist statement '{statement[:120]}'")
        master, name = match.group(1), plain(match.group(2))
        connections = PIN.findall(match.group(3) + " ")
        if len(connections) != len(PIN_NAME.findall(match.group(3))):
            raise CheckError(f"cannot read the pins of {name}")
        pins = {}
        for pin, net in connections:
            if net.startswith("{"):
                bits = [plain(bit) for bit in net[1:-1].split(",")]
                pins.update((f"{pin}[{index}]", bit) for index, bit in enumerate(reversed(bits)))
            else:
                pins[pin] = plain(net)
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if not net:
                continue
            if output_pin(master, pin):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    if not cells:
        raise CheckError(f"no cells in {path}")
    return cells, loads, drivers, aliases


def output_pin(master, pin):
    return pin in ("Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L") or pin.startswith("rdata_out")


def is_scan_flop(master):
    return master.startswith("SDFH")


def is_repeater(master):
    return master.startswith(("BUF", "HB", "INV", "CKINV"))


def inverts(master):
    return master.startswith(("INV", "CKINV"))


# Follow buffers and inverters from a net to every scan input and scan output it reaches
def endpoints(net, cells, loads, aliases):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out["):
            found.append(("port", net, parity))
        for target in aliases.get(net, []):
            pending.append((target, parity))
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if is_scan_flop(master) and pin == "SI":
                found.append(("flop", name, parity))
            elif is_repeater(master) and pin == "A" and pins.get("Y"):
                pending.append((pins["Y"], parity ^ inverts(master)))
    return found


# Walk one chain from its scan_in port to its scan_out port
def trace_chain(chain, cells, loads, aliases, owner):
    net = f"scan_in[{chain}]"
    members = []
    parity = 0
    while True:
        found = endpoints(net, cells, loads, aliases)
        if len(found) != 1:
            names = ", ".join(name for _, name, _ in found) or "nothing"
            raise CheckError(f"chain {chain}: after {len(members)} flops the scan path reaches {names}")
        kind, name, inversion = found[0]
        parity ^= inversion
        if kind == "port":
            if name != f"scan_out[{chain}]":
                raise CheckError(f"chain {chain}: the scan path ends at {name}")
            return members, parity
        if name in owner:
            raise CheckError(f"chain {chain}: flop {name} is already in chain {owner[name]}")
        owner[name] = chain
        members.append(name)
        parity ^= 1
        net = cells[name][1].get("QN", "")
        if not net:
            raise CheckError(f"chain {chain}: flop {name} has no QN net")


# Return the clock port behind a flop, through buffers, inverters and clock gates
def clock_port(name, cells, drivers, aliases_back):
    net = cells[name][1].get("CLK", "")
    for _ in range(64):
        if net in ("clk_core", "clk_reg"):
            return net
        if net in aliases_back:
            net = aliases_back[net]
            continue
        if net not in drivers:
            return net or "nothing"
        driver, _ = drivers[net]
        master, pins = cells[driver]
        if master.startswith("ICG"):
            net = pins.get("CLK", "")
        elif is_repeater(master):
            net = pins.get("A", "")
        else:
            return f"{master} {driver}"
    return "a loop"


def prepare(arguments):
    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    for stale in ("trace.txt", "expected.txt", "stimulus.txt", "findings.txt", "cycles"):
        (build / stale).unlink(missing_ok=True)

    # Read the chain file and the netlist
    chains = read_chains(Path(arguments.chains))
    say(f"chain file lists {sum(len(members) for members in chains.values())} flops in {CHAINS} chains")
    cells, loads, drivers, aliases = read_netlist(Path(arguments.netlist))
    flops = sorted(name for name, (master, _) in cells.items() if is_scan_flop(master))
    others = sorted(name for name, (master, _) in cells.items() if re.match(r"^(DFF|DHL|DLL)", master))
    say(f"netlist has {len(cells)} cells, {len(flops)} scan flops and {len(others)} other flip-flops")
    findings = []
    if others:
        findings.append(f"{len(others)} flip-flops have no scan, first {others[0]}")

    # Trace every chain and compare it with the chain file
    # A broken chain is recorded and the run goes on, so the simulation shows what the break does.
    owner = {}
    traced = {}
    for chain in range(CHAINS):
        try:
            members, parity = trace_chain(chain, cells, loads, aliases, owner)
        except CheckError as error:
            findings.append(str(error))
            continue
        traced[chain] = (members, parity)
        listed = chains[chain]
        if members != listed:
            position = next((index for index, (a, b) in enumerate(zip(members, listed)) if a != b),
                            min(len(members), len(listed)))
            findings.append(f"chain {chain}: the netlist has {len(members)} flops, the chain file {len(listed)}, "
                            f"first difference at position {position}")
    # Leave out spare flops, whose clock, scan enable and scan input stand on tie cells
    def tied(name, pin):
        net = cells[name][1].get(pin, "")
        return net in drivers and cells[drivers[net][0]][0].startswith(("TIELO", "TIEHI"))

    spares = [name for name in flops if name not in owner and all(tied(name, pin) for pin in ("CLK", "SE", "SI"))]
    if spares:
        say(f"{len(spares)} spare flops with clock, scan enable and scan input tied are in no chain")
    missing = [name for name in flops if name not in owner and name not in spares]
    if missing and len(traced) == CHAINS:
        findings.append(f"{len(missing)} scan flops are in no chain, first {missing[0]}")
    unknown = [name for members in chains.values() for name in members if name not in cells]
    if unknown:
        findings.append(f"{len(unknown)} flops of the chain file are not in the netlist, first {unknown[0]}")
    say(f"traced {len(traced)} of {CHAINS} chains through {len(owner)} flops, {len(findings)} findings")

    # Check each chain stays in its clock domain
    aliases_back = {target: source for source, targets in aliases.items() for target in targets}
    for chain, (members, _) in traced.items():
        wanted = "clk_reg" if chain == REGISTER_CHAIN else "clk_core"
        strays = [name for name in members if clock_port(name, cells, drivers, aliases_back) != wanted]
        if strays:
            findings.append(f"chain {chain}: {len(strays)} flops not clocked from {wanted}, first {strays[0]}")
    say("checked the clock domain of every traced chain")

    # Expect the chain file's lengths, with inverters found between the flops added to the parity
    expected = {}
    for chain, listed in chains.items():
        members, parity = traced.get(chain, ([], 0))
        inverters = parity ^ (len(members) % 2)
        expected[chain] = (len(listed), (len(listed) % 2) ^ inverters)
        if inverters:
            say(f"chain {chain}: the scan path has an odd number of inverters between the flops")

    # Write a different pseudo-random stream into each chain
    longest = max(length for length, _ in expected.values())
    cycles = longest + MARGIN
    generator = random.Random(arguments.seed)
    streams = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(CHAINS)]
    with open(build / "stimulus.txt", "w") as stimulus:
        for cycle in range(cycles):
            stimulus.write("".join(str(streams[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")
    with open(build / "expected.txt", "w") as output:
        output.write(f"cycles {cycles}\n")
        for chain, (length, parity) in expected.items():
            traced_length = len(traced[chain][0]) if chain in traced else -1
            bits = "".join(map(str, streams[chain]))
            output.write(f"{chain} {length} {traced_length} {parity} {bits}\n")
    (build / "findings.txt").write_text("".join(f"{finding}\n" for finding in findings))
    (build / "cycles").write_text(f"{cycles}\n")
    say(f"wrote {cycles} cycles of stimulus, seed {arguments.seed}")


def judge(arguments):
    build = Path(arguments.build)
    expected_path = build / "expected.txt"
    trace_path = build / "trace.txt"
    findings_path = build / "findings.txt"
    for path in (expected_path, trace_path, findings_path):
        if not path.is_file():
            raise CheckError(f"no {path}")

    # Read the expected streams and the simulated scan outputs
    lines = expected_path.read_text().splitlines()
    cycles = int(lines[0].split()[1])
    expected = {}
    for line in lines[1:]:
        chain, length, traced_length, parity, bits = line.split()
        expected[int(chain)] = (int(length), int(traced_length), int(parity), [int(bit) for bit in bits])
    if sorted(expected) != list(range(CHAINS)):
        raise CheckError(f"{expected_path} does not list {CHAINS} chains")
    trace = trace_path.read_text().split()
    if len(trace) != cycles or any(not re.fullmatch(r"[01xzXZ]{32}", word) for word in trace):
        raise CheckError(f"{trace_path} has {len(trace)} readable lines, {cycles} expected")

    # Compare each chain's output with its own stream, shifted by its length
    failures = 0
    say("chain  length  traced  parity  first bit out  result")
    for chain in range(CHAINS):
        length, traced_length, parity, stream = expected[chain]
        outputs = [word[CHAINS - 1 - chain].lower() for word in trace]
        arrival = next((cycle for cycle, bit in enumerate(outputs) if bit in "01"), None)
        errors = [] if length > 0 else ["edge 0: the chain file lists no flops"]
        for cycle, bit in enumerate(outputs if length > 0 else []):
            if cycle < length - 1:
                if bit != "x":
                    errors.append(f"edge {cycle}: {bit} before the first bit could arrive")
            elif bit != str(stream[cycle - length + 1] ^ parity):
                errors.append(f"edge {cycle}: {bit}, expected {stream[cycle - length + 1] ^ parity}")
        first = "none" if arrival is None else f"edge {arrival}"
        result = "ok" if not errors else f"FAIL, {len(errors)} bits wrong, first at {errors[0]}"
        traced_text = str(traced_length) if traced_length >= 0 else "broken"
        say(f"{chain:5d}  {length:6d}  {traced_text:>6s}  {'odd' if parity else 'even':>6s}  {first:>13s}  {result}")
        failures += bool(errors)

    # Fail on any netlist finding too
    findings = findings_path.read_text().splitlines()
    for finding in findings:
        say(f"netlist: {finding}")
    if failures or findings:
        raise CheckError(f"{failures} of {CHAINS} chains shifted wrongly, {len(findings)} netlist findings")
    say(f"all {CHAINS} chains shifted {cycles} cycles with the expected length and parity")


def main():
    parser = argparse.ArgumentParser(description="Scan shift check on the placed netlist")
    parser.add_argument("step", choices=["prepare", "judge"])
    parser.add_argument("--build", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--chains")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    try:
        if arguments.step == "prepare":
            if not arguments.netlist or not arguments.chains:
                raise CheckError("prepare needs --netlist and --chains")
            prepare(arguments)
        else:
            judge(arguments)
            say("PASS")
    except CheckError as error:
        say(f"error: {error}")
        say("FAIL")
        return 1
    except Exception as error:
        say(f"crashed: {error!r}")
        say("FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
