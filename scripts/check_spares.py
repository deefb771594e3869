#!/usr/bin/env python3
# Spare cell check of the routed layout

import argparse
import csv
import fnmatch
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

CELL_CLASSES = {"CORE", "CORE TIEHIGH", "CORE TIELOW"}
FILL_CLASSES = {"CORE SPACER", "CORE WELLTAP"}
TIE_CLASSES = {"low": "CORE TIELOW", "high": "CORE TIEHIGH"}
ROTATED = {"E", "W", "FE", "FW"}
SPARE_NAME = re.compile(r"^spare_(m\d+)_(\w+)_(\d+)$")
SLICE_NAME = re.compile(r"g_slice\\?\[(\d+)\\?\]")
ECO_SLICE_NAME = re.compile(r"^eco1_slice(\d+)")
ECO_CORE_PREFIX = "eco1_identifier"
EVENTS_NET_NAME = re.compile(r"^eco2_slice(\d+)_events_(\d+)$")
TIE_NET_NAME = re.compile(r"^spare_(m\d+)_(low|high)$")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(FN|FS|FE|FW|N|S|E|W)\b")
NET_PIN = re.compile(r"\(\s*([^\s()]+)\s+([^\s()]+)(?:\s+\+\s*SYNTHESIZED)?\s*\)")
NET_USE = re.compile(r"\+\s*USE\s+(\w+)")
NET_WIRING = re.compile(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD|SHIELD|VPIN|SUBNET)\b")
SHOWN = 10

# Next-state gate of the EVENTS clear
# The pins that the plan wires, and what the spare computes with its other inputs left on their ties.
EVENTS_GATES = {
    "oa331": ({"A1", "B1", "B2", "C1", "Y"},
              "next state, AND of the old next state and the event or the inverted clear (OA331, C1 high, rest low)"),
}


class CheckError(Exception):
    pass


def say(text):
    print(f"spare check: {text}", flush=True)


def counted(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def need_file(path, what):
    if not Path(path).is_file():
        raise CheckError(f"no {what} {path}")


def read_lefs(paths):
    """Return class, size in um and signal pin directions of every macro."""
    masters = {}
    for path in paths:
        need_file(path, "LEF")
        macro = None
        pin = None
        blocked = False
        with open(path, encoding="latin-1") as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if macro is None:
                    if words[0] == "MACRO" and len(words) == 2:
                        macro = words[1]
                        masters[macro] = {"class": None, "size": None, "pins": {}}
                    continue
                entry = masters[macro]
                if words[0] == "END":
                    if pin and words[1:] == [pin]:
                        pin = None
                    elif words[1:] == [macro]:
                        macro = None
                    elif blocked and len(words) == 1:
                        blocked = False
                elif words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                    entry["pins"][pin] = "INOUT"
                elif words[0] == "OBS":
                    blocked = True
                elif pin and words[0] == "DIRECTION":
                    entry["pins"][pin] = words[1]
                elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    entry["pins"][pin] = words[1]
                elif not pin and not blocked and words[0] == "CLASS" and entry["class"] is None:
                    entry["class"] = " ".join(words[1:])
                elif not pin and not blocked and words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                    entry["size"] = (float(words[1]), float(words[3]))
        if macro is not None:
            raise CheckError(f"{path}: macro {macro} has no END")
    for name, entry in masters.items():
        if entry["class"] is None or entry["size"] is None:
            raise CheckError(f"LEF macro {name} has no class or size")
        entry["pins"] = {pin: direction for pin, direction in entry["pins"].items()
                         if direction not in ("POWER", "GROUND")}
    if not masters:
        raise CheckError("the LEF files define no macros")
    return masters


def read_def(path, want_nets=True):
    """Read units, components and (optionally) the pin lists and use of every net, in one pass."""
    need_file(path, "DEF")
    with open(path, "rb") as layout:
        layout.seek(max(0, Path(path).stat().st_size - 200))
        if b"END DESIGN" not in layout.read():
            raise CheckError(f"{path} does not end with END DESIGN, so it is incomplete")

    units = None
    declared = {}
    components = {}
    nets = {}
    section = None
    statement = ""
    net = None
    wiring = False
    with open(path, encoding="latin-1") as layout:
        for number, line in enumerate(layout, 1):
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS") and len(words) >= 2 and words[1].isdigit():
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            stripped = line.strip()

            # Read a component, which may span several lines
            if section == "COMPONENTS":
                if stripped.startswith("END COMPONENTS"):
                    if statement:
                        raise CheckError(f"{path}:{number}: component statement without its ';'")
                    section = None
                    continue
                if not stripped:
                    continue
                if not statement and not stripped.startswith("-"):
                    raise CheckError(f"{path}:{number}: cannot read the component line {stripped[:80]}")
                statement = f"{statement} {stripped}" if statement else stripped
                if not stripped.endswith(";"):
                    continue
                words = statement.split()
                if len(words) < 4 or words[0] != "-":
                    raise CheckError(f"{path}:{number}: cannot read the component line {statement[:80]}")
                place = PLACEMENT.search(statement)
                if place:
                    x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
                elif re.search(r"\+\s*PLACED|\+\s*FIXED|\+\s*COVER", statement):
                    raise CheckError(f"{path}:{number}: cannot read the placement of {words[1]}")
                else:
                    x = y = orient = None
                components[words[1]] = (words[2], x, y, orient)
                statement = ""
                continue

            # Read the pins and use of a net and skip its wiring
            if stripped.startswith("NEW "):
                if net is not None and stripped.endswith(";"):
                    net = None
                continue
            if stripped.startswith("END NETS"):
                if net is not None:
                    raise CheckError(f"{path}:{number}: net {net} without its ';'")
                section = None
                if not want_nets:
                    break
                continue
            if not stripped:
                continue
            if stripped.startswith("- "):
                if net is not None:
                    raise CheckError(f"{path}:{number}: net {net} without its ';'")
                words = stripped.split()
                net = words[1]
                nets[net] = [[], "SIGNAL"]
                wiring = False
                stripped = stripped[1:].lstrip()[len(net):]
            elif net is None:
                raise CheckError(f"{path}:{number}: cannot read the net line {stripped[:80]}")
            if want_nets:
                use = NET_USE.search(stripped)
                if use:
                    nets[net][1] = use.group(1)
                if not wiring:
                    cut = NET_WIRING.search(stripped)
                    head = stripped[:cut.start()] if cut else stripped
                    wiring = cut is not None
                    nets[net][0].extend(NET_PIN.findall(head.split(" + USE")[0]))
            if stripped.endswith(";"):
                net = None

    if units is None:
        raise CheckError(f"{path} has no UNITS DISTANCE MICRONS line")
    for name, found in (("COMPONENTS", components), ("NETS", nets)):
        if name not in declared:
            raise CheckError(f"{path} has no {name} section")
        if name == "NETS" and not want_nets:
            continue
        if section == name:
            raise CheckError(f"{path}: the {name} section has no END")
        if len(found) != declared[name]:
            raise CheckError(f"{path} declares {declared[name]} {name.lower()} but lists {len(found)}")
    return {"units": units, "components": components, "nets": nets}


def read_rows(path, columns, what):
    need_file(path, what)
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = line.split()
        if len(words) < columns:
            raise CheckError(f"{path}:{number}: expected {columns} columns, found {line!r}")
        rows.append((number, words))
    if not rows:
        raise CheckError(f"{path} holds no rows")
    return rows


def read_modules(path, masters):
    kinds = {}
    for number, (kind, cell, count, side, *rest) in read_rows(path, 4, "module table"):
        if rest or not count.isdigit() or side not in ("low", "high", "none") or kind in kinds:
            raise CheckError(f"{path}:{number}: cannot read the kind {kind}")
        if cell not in masters:
            raise CheckError(f"{path}:{number}: no LEF defines {cell}")
        kinds[kind] = {"cell": cell, "count": int(count), "side": side}
    for side, tie_class in TIE_CLASSES.items():
        users = [kind for kind, entry in kinds.items() if entry["side"] == side]
        ties = [kind for kind, entry in kinds.items() if masters[entry["cell"]]["class"] == tie_class]
        if users and len(ties) != 1:
            raise CheckError(f"{path}: {', '.join(users)} tie {side} but the module has {len(ties)} {tie_class} kinds")
    return kinds


def read_map(path, kinds):
    patterns = []
    for number, (pattern, *rebuild) in read_rows(path, 2, "change map"):
        unknown = [kind for kind in rebuild if kind not in kinds]
        if unknown:
            raise CheckError(f"{path}:{number}: {pattern} asks for kinds that no module holds: {' '.join(unknown)}")
        patterns.append((pattern, Counter(rebuild)))
    return patterns


def read_plan(path):
    """Return the new nets, the pins of every used spare and the moved start pins of a spare plan."""
    plan = {"nets": set(), "spares": defaultdict(dict), "moves": {}}
    for number, words in read_rows(path, 4, "spare plan"):
        row, instance, pin, net = words[:4]
        if len(words) != 4 or row not in ("net", "spare", "move"):
            raise CheckError(f"{path}:{number}: cannot read the plan line {' '.join(words)!r}")
        if row == "net":
            if (pin, net) != ("-", "-") or instance in plan["nets"]:
                raise CheckError(f"{path}:{number}: cannot read the new net {instance}")
            plan["nets"].add(instance)
            continue
        if row == "spare" and not instance.startswith("spare_"):
            raise CheckError(f"{path}:{number}: {instance} is not a spare")
        pins = plan["spares"][instance] if row == "spare" else plan["moves"]
        key = pin if row == "spare" else (instance, pin)
        if key in pins:
            raise CheckError(f"{path}:{number}: {instance}/{pin} is in the plan twice")
        pins[key] = net
    if not plan["spares"]:
        raise CheckError(f"{path} uses no spare")
    return plan


def spare_function(spare, wiring, master):
    """Describe what a used spare does, from its kind and the plan's nets."""
    outputs = [wiring[pin] for pin, direction in master["pins"].items() if direction == "OUTPUT" and pin in wiring]
    events = EVENTS_NET_NAME.match(outputs[0]) if len(outputs) == 1 else None
    term = EVENTS_GATES.get(spare["kind"])
    high = f"spare_{spare['module']}_high"
    if events and term and set(wiring) == term[0] and wiring.get("C1", high) == high:
        return f"slice {events.group(1)} EVENTS bit {events.group(2)} {term[1]}"
    if outputs:
        return f"{spare['kind']} driving {' '.join(outputs)}"
    return f"{spare['kind']} with {' '.join(sorted(wiring))} on the plan's nets"


def function_order(function):
    events = re.match(r"slice (\d+) EVENTS bit (\d+) ", function)
    return (0, int(events.group(1)), int(events.group(2)), "") if events else (1, 0, 0, function)


def module_centres(spares, masters, units):
    centres = {}
    for module in sorted({spare["module"] for spare in spares.values()}):
        points = [centre(spare["component"], masters, units)
                  for spare in spares.values() if spare["module"] == module]
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        centres[module] = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    return centres


def centre(component, masters, units):
    master, x, y, orient = component
    width, height = masters[master]["size"]
    if orient in ROTATED:
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


def region_of_name(name):
    match = SLICE_NAME.search(name)
    return f"slice{match.group(1)}" if match else None


class Check:
    def __init__(self, report):
        self.report = report
        self.failures = []

    def line(self, text=""):
        self.report.append(text)

    def fail(self, part, problems, summary):
        for problem in problems[:SHOWN]:
            say(f"  {part}: {problem}")
            self.line(f"  fault: {problem}")
        if len(problems) > SHOWN:
            say(f"  {part}: ... and {len(problems) - SHOWN} more")
            self.line(f"  fault: ... and {len(problems) - SHOWN} more")
        self.failures.append(f"{part}: {summary}")


def check_modules(check, layout, masters, kinds, plan=None):
    units = layout["units"]
    components = layout["components"]
    problems = []

    # Collect the spares by name
    spares = {}
    for name, component in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match or match.group(2) not in kinds:
            problems.append(f"{name} does not parse as spare_<module>_<kind>_<index>")
            continue
        module, kind = match.group(1), match.group(2)
        if component[0] != kinds[kind]["cell"]:
            problems.append(f"{name} is {component[0]}, not {kinds[kind]['cell']}")
        if component[1] is None:
            problems.append(f"{name} is not placed")
            continue
        if component[0] not in masters:
            problems.append(f"{name} is {component[0]}, which no LEF defines")
            continue
        spares[name] = {"module": module, "kind": kind, "component": component, "used": False, "function": ""}
    if not spares and not problems:
        raise CheckError("the layout holds no spare cells")

    # Check the plan against the spares
    planned = {}
    if plan is not None:
        for name, wiring in sorted(plan["spares"].items()):
            if name not in spares:
                problems.append(f"the plan uses {name}, which is not a placed spare of the layout")
                continue
            spare = spares[name]
            master = masters[spare["component"][0]]
            for pin, net in sorted(wiring.items()):
                tie = TIE_NET_NAME.match(net)
                if pin not in master["pins"]:
                    problems.append(f"the plan wires {name}/{pin}, which {spare['component'][0]} lacks")
                elif tie and tie.group(1) != spare["module"]:
                    problems.append(f"the plan puts {name}/{pin} on {net}, a tie net of another module")
                else:
                    planned[(name, pin)] = net
            spare["used"] = True
            spare["function"] = spare_function(spare, wiring, master)

    # Count each module's kinds
    contents = defaultdict(Counter)
    for spare in spares.values():
        contents[spare["module"]][spare["kind"]] += 1
    for module in sorted(contents):
        for kind, entry in kinds.items():
            if contents[module][kind] != entry["count"]:
                problems.append(f"module {module} holds {contents[module][kind]} {kind}, not {entry['count']}")
    if contents:
        say(f"{counted(len(spares), 'spare cell')} in {counted(len(contents), 'module')}, "
            f"{min(contents)} to {max(contents)}")

    # Find the net of every spare pin and moved start pin
    moves = plan["moves"] if plan is not None else {}
    pin_net = {}
    moved_net = {}
    for net, (pins, _) in layout["nets"].items():
        for instance, pin in pins:
            if instance in spares:
                pin_net[(instance, pin)] = net
            elif (instance, pin) in moves:
                moved_net[(instance, pin)] = net
    ties = {}
    for name, spare in spares.items():
        tie_class = masters[spare["component"][0]]["class"]
        if tie_class in TIE_CLASSES.values():
            ties[(spare["module"], tie_class)] = name

    # Check the ties and the open outputs
    # A pin of a used spare that the plan wires must be on exactly the plan's net, and every other pin stays as in
    # a free spare.
    tied = 0
    wired = 0
    for name in sorted(spares):
        spare = spares[name]
        master = masters[spare["component"][0]]
        side = kinds[spare["kind"]]["side"]
        for pin, direction in sorted(master["pins"].items()):
            net = pin_net.get((name, pin))
            if (name, pin) in planned:
                if net != planned[(name, pin)]:
                    problems.append(f"{name}/{pin} is on {f'net {net}' if net else 'no net'}, "
                                    f"not on {planned[(name, pin)]} as the plan says")
                else:
                    wired += 1
                continue
            others = [entry for entry in layout["nets"][net][0] if entry != (name, pin)] if net else []
            if direction == "INPUT":
                tie = ties.get((spare["module"], TIE_CLASSES.get(side)))
                if tie is None:
                    problems.append(f"{name}/{pin} has no {side} tie cell in module {spare['module']}")
                    continue
                tie_pin = next(tie_pin for tie_pin, tie_direction in masters[components[tie][0]]["pins"].items()
                               if tie_direction == "OUTPUT")
                drivers = [(other, other_pin) for other, other_pin in others
                           if other in components
                           and masters.get(components[other][0], {}).get("pins", {}).get(other_pin) == "OUTPUT"]
                if net is None:
                    problems.append(f"{name}/{pin} is on no net")
                elif drivers != [(tie, tie_pin)]:
                    shown = " ".join(f"{other}/{other_pin}" for other, other_pin in drivers) or "nothing"
                    problems.append(f"{name}/{pin} is on net {net}, driven by {shown}, not by {tie}/{tie_pin}")
                else:
                    tied += 1
            elif direction == "OUTPUT" and master["class"] not in TIE_CLASSES.values() and others:
                shown = " ".join(f"{other}/{other_pin}" for other, other_pin in others[:3])
                problems.append(f"{name}/{pin} is not open: net {net} also reaches {shown}")
    say(f"{tied} spare inputs tied in their own module")

    # Check the plan's new nets and moved start pins
    if plan is not None:
        used = [name for name in spares if spares[name]["used"]]
        say(f"{counted(len(used), 'used spare')}, {wired} of {len(planned)} planned spare pins on the plan's nets")
        for net in sorted(plan["nets"] - set(layout["nets"])):
            problems.append(f"the plan's new net {net} is not in the layout")
        moved = 0
        for (instance, pin), net in sorted(moves.items()):
            found = moved_net.get((instance, pin))
            if instance not in components:
                problems.append(f"the plan moves {instance}/{pin}, but the layout has no {instance}")
            elif found != net:
                problems.append(f"{instance}/{pin} is on {f'net {found}' if found else 'no net'}, "
                                f"not on {net} as the plan says")
            else:
                moved += 1
        say(f"{moved} of {len(moves)} start pins moved as the plan says")

    # Keep every net of a spare to that spare's own module
    # Only the pins that the plan wires may leave it.
    spare_nets = {net for (name, pin), net in pin_net.items() if name in spares and net and (name, pin) not in planned}
    for net in sorted(spare_nets):
        modules = {spares[name]["module"] if name in spares else None for name, _ in layout["nets"][net][0]}
        if modules != {next(iter(modules))} or None in modules:
            outside = [f"{name}/{pin}" for name, pin in layout["nets"][net][0] if name not in spares][:3]
            problems.append(f"net {net} of a spare reaches beyond its module: {' '.join(outside) or 'another module'}")

    # Find the module centres
    centres = module_centres(spares, masters, units)

    check.line("Modules")
    check.line(f"  modules {len(contents)}, spare cells {len(spares)}, spare inputs tied {tied}")
    check.line("  per module: " + ", ".join(f"{entry['count']} {kind}" for kind, entry in kinds.items()))
    if plan is not None:
        used_kinds = Counter(spare["kind"] for spare in spares.values() if spare["used"])
        check.line(f"  used {sum(used_kinds.values())}: "
                   + (", ".join(f"{used_kinds[kind]} {kind}" for kind in kinds if used_kinds[kind]) or "none"))
        check.line(f"  free {len(spares) - sum(used_kinds.values())}, "
                   f"planned spare pins on the plan's nets {wired} of {len(planned)}, "
                   f"start pins moved {moved} of {len(moves)}")
    if problems:
        check.fail("modules", problems, f"{counted(len(problems), 'fault')} in the modules, first: {problems[0]}")
    else:
        say("modules: every module holds its cells, with inputs tied and outputs open"
            + (" apart from the plan's pins" if plan is not None else ""))

    # List the used spares
    if plan is not None:
        check.line("")
        check.line("Used spares")
        used = [(spare["function"], name) for name, spare in spares.items() if spare["used"]]
        width = max((len(name) for _, name in used), default=0)
        for function, name in sorted(used, key=lambda entry: (function_order(entry[0]), entry[1])):
            check.line(f"  {name:<{width}}  {function}")
    return spares, centres


def check_distance(check, layout, masters, spares, centres, radius, free_only=False):
    units = layout["units"]
    if not centres:
        raise CheckError("no module centre to measure from")
    modules = list(centres.items())
    step = radius / 4
    bins = Counter()
    worst = (-1.0, None, None)
    count = 0
    far = []
    for name, component in layout["components"].items():
        if name in spares or name.startswith("spare_"):
            continue
        master = masters.get(component[0])
        if master is None:
            raise CheckError(f"{name} is {component[0]}, which no LEF defines")
        if master["class"] not in CELL_CLASSES:
            continue
        if component[1] is None:
            raise CheckError(f"{name} is not placed")
        x, y = centre(component, masters, units)
        distance, module = min((abs(x - mx) + abs(y - my), module) for module, (mx, my) in modules)
        count += 1
        bins[min(3, int(distance // step)) if distance <= radius else 4] += 1
        if distance > worst[0]:
            worst = (distance, name, module)
        if distance > radius:
            far.append((distance, name, module))
    if count == 0:
        raise CheckError("the layout holds no standard cells besides the spares")

    labels = [f"{index * step:g}-{(index + 1) * step:g}" for index in range(4)] + [f"over {radius:g}"]
    say(f"distance: {count} cells, largest {worst[0]:.2f} um at {worst[1]} (module {worst[2]})")
    check.line("")
    check.line("Distance to the nearest module centre")
    check.line(f"  cells {count}, radius {radius:g} um")
    if free_only:
        check.line(f"  centres of the free spares alone, in {counted(len(centres), 'module')}")
    check.line(f"  largest {worst[0]:.2f} um at {worst[1]} (module {worst[2]})")
    for index, label in enumerate(labels):
        check.line(f"  {label:>10} um  {bins[index]}")
    say("distance: " + ", ".join(f"{label} um {bins[index]}" for index, label in enumerate(labels)))
    if far:
        far.sort(reverse=True)
        check.fail("distance", [f"{name} is {distance:.2f} um from module {module}, over {radius:g} um"
                                for distance, name, module in far],
                   f"{len(far)} of {count} cells over {radius:g} um, worst {worst[1]} at {worst[0]:.2f} um")


def check_sizing(check, layout, start, change, masters, kinds, patterns, spares, radius, with_used=False):
    units = layout["units"]
    problems = []

    # List the cells that the ECO added
    for name, component in change["components"].items():
        if component[0] not in masters:
            raise CheckError(f"{name} of the ECO's layout is {component[0]}, which no LEF defines")
    added = sorted(name for name, component in change["components"].items()
                   if name not in start["components"] and masters[component[0]]["class"] not in FILL_CLASSES)
    if not added:
        raise CheckError("the ECO's layout adds no cell to its start")
    say(f"sizing: the ECO added {counted(len(added), 'cell')}")

    # Find each added cell's anchors
    # Clock and scan-enable nets are left out because they reach every region.
    anchors = {name: set() for name in added}
    added_set = set(added)
    skipped = Counter()
    for net, (pins, use) in change["nets"].items():
        instances = {instance for instance, _ in pins if instance != "PIN"}
        reached = instances & added_set
        if not reached:
            continue
        if use == "CLOCK" or any(pin == "SE" for instance, pin in pins if instance != "PIN"):
            skipped["clock" if use == "CLOCK" else "scan enable"] += 1
            continue
        starts = {instance for instance in instances if instance in start["components"]}
        for name in reached:
            anchors[name] |= starts
    say(f"sizing: left out {skipped['clock']} clock nets and {skipped['scan enable']} scan-enable nets")

    # Give each added cell a region
    regions = defaultdict(lambda: {"cells": [], "anchors": set(), "need": Counter()})
    for name in added:
        region = region_of_name(name)
        match = ECO_SLICE_NAME.match(name)
        if region is None and match:
            region = f"slice{match.group(1)}"
        if region is None and name.startswith(ECO_CORE_PREFIX):
            region = "core"
        if region is None:
            # Let only named registers and gates vote, since repair buffers carry flat names
            votes = Counter(region_of_name(anchor) or "core" for anchor in anchors[name] if "." in anchor) \
                or Counter(region_of_name(anchor) or "core" for anchor in anchors[name])
            if not votes:
                problems.append(f"{name} has no anchor, so it has no region")
                continue
            region = min(votes, key=lambda key: (-votes[key], key))
        master = change["components"][name][0]
        rebuild = next((kinds for pattern, kinds in patterns if fnmatch.fnmatchcase(master, pattern)), None)
        if rebuild is None:
            problems.append(f"{name} ({master}) matches no pattern of the change map")
            continue
        regions[region]["cells"].append(name)
        regions[region]["anchors"] |= anchors[name]
        regions[region]["need"] += rebuild

    # Place the anchors in the final layout
    moved = 0
    placed = {}
    for region in regions.values():
        for anchor in region["anchors"]:
            component = layout["components"].get(anchor)
            if component is None or component[1] is None:
                problems.append(f"anchor {anchor} is not placed in the final layout")
                continue
            if component[1:] != change["components"][anchor][1:]:
                moved += 1
            placed[anchor] = centre(component, masters, units)
    say(f"sizing: {len(placed)} anchors, {moved} of them moved since the ECO's layout")

    # Count the spares in reach of each region
    # With a plan only the free spares supply the case, and a spare in reach of two regions counts in both.
    points = [(spare["kind"], centre(spare["component"], masters, units), spare["used"]) for spare in spares.values()]
    check.line("")
    check.line(f"Sizing case: {len(added)} cells added by the ECO, {len(placed)} anchors, "
               f"{moved} moved since the ECO's layout, radius {radius:g} um")
    if with_used:
        check.line("  free spares alone supply the case, and a spare in reach of two regions counts in both")
    short = []
    for region_name in sorted(regions):
        region = regions[region_name]
        spots = [placed[anchor] for anchor in region["anchors"] if anchor in placed]
        supply = Counter()
        used = Counter()
        for kind, (x, y), taken in points:
            if any(abs(x - ax) + abs(y - ay) <= radius for ax, ay in spots):
                if taken and with_used:
                    used[kind] += 1
                else:
                    supply[kind] += 1
        check.line(f"  {region_name}: {len(region['cells'])} cells added, {len(region['anchors'])} anchors")
        if with_used:
            check.line(f"    {'kind':<10} {'need':>6} {'free':>7} {'used':>6}")
        else:
            check.line(f"    {'kind':<10} {'need':>6} {'supply':>7}")
        shown = [kind for kind, entry in kinds.items() if entry["side"] != "none" or region["need"][kind]]
        for kind in shown:
            if with_used:
                check.line(f"    {kind:<10} {region['need'][kind]:>6} {supply[kind]:>7} {used[kind]:>6}")
            else:
                check.line(f"    {kind:<10} {region['need'][kind]:>6} {supply[kind]:>7}")
            if region["need"][kind] <= supply[kind]:
                continue
            if with_used:
                short.append((region_name, kind, region["need"][kind], supply[kind], used[kind]))
            else:
                problems.append(f"{region_name} needs {region['need'][kind]} {kind} but reaches {supply[kind]}")
        say(f"sizing: {region_name}: {counted(len(region['cells']), 'cell')}, "
            f"{counted(len(region['anchors']), 'anchor')}, need/{'free' if with_used else 'supply'} "
            + " ".join(f"{kind} {region['need'][kind]}/{supply[kind]}" for kind in shown if region["need"][kind]))

    # Report the shortfall of the free spares
    # The case sized the spares for a later fix, and a plan is such a fix, so a shortfall is stated but not a fault.
    if with_used:
        check.line("")
        check.line("Free spares short of the sizing case")
        for region_name, kind, need, supply, used in short:
            check.line(f"  {region_name} {kind}: needs {need}, {supply} free in reach, {used} used")
            say(f"sizing: free spares short of the sizing case: {region_name} needs {need} {kind}, "
                f"{supply} free in reach, {used} used")
        if not short:
            check.line("  none")
    if problems:
        check.fail("sizing", problems, f"{counted(len(problems), 'fault')}, first: {problems[0]}")
    elif not short:
        say("sizing: every region reaches the " + ("free " if with_used else "") + "spares it needs")
    return short


def write_table(path, spares, centres, units, with_used=False):
    rows = []
    for name, spare in spares.items():
        master, x, y, orient = spare["component"]
        module_x, module_y = centres[spare["module"]]
        rows.append([name, spare["kind"], master, spare["module"], f"{x / units:.3f}", f"{y / units:.3f}", orient,
                     f"{module_x:.3f}", f"{module_y:.3f}"])
        if with_used:
            rows[-1] += ["used" if spare["used"] else "free", spare["function"]]
    rows.sort(key=lambda row: (row[3], row[0]))
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["name", "kind", "cell", "module", "x_um", "y_um", "orientation", "module_x_um", "module_y_um"]
                        + (["use", "function"] if with_used else []))
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser(description="Spare cell check of the routed layout")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--change-start", required=True)
    parser.add_argument("--change-def", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--modules", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--radius", type=float, default=40.0)
    parser.add_argument("--report", required=True)
    parser.add_argument("--table")
    parser.add_argument("--used", metavar="PLAN", help="spare plan of a fix that uses some of the spares")
    args = parser.parse_args()

    report = [f"Spare check of {args.layout}"] + ([f"Spares used by {args.used}"] if args.used else []) + [""]
    short = []
    check = Check(report)
    try:
        if args.radius <= 0:
            raise CheckError(f"the radius must be positive, not {args.radius:g} um")
        masters = read_lefs(args.lef)
        kinds = read_modules(args.modules, masters)
        patterns = read_map(args.map, kinds)
        say(f"{len(masters)} LEF macros, {len(kinds)} kinds per module, {len(patterns)} map patterns")
        plan = None
        if args.used:
            plan = read_plan(args.used)
            say(f"plan {args.used}: {counted(len(plan['spares']), 'spare')}, {counted(len(plan['nets']), 'new net')}, "
                f"{counted(len(plan['moves']), 'start pin')} to move")

        # Check the modules
        say(f"reading {args.layout}")
        layout = read_def(args.layout)
        say(f"{len(layout['components'])} components, {len(layout['nets'])} nets")
        spares, centres = check_modules(check, layout, masters, kinds, plan)
        if args.table and spares:
            write_table(args.table, spares, centres, layout["units"], with_used=plan is not None)
            say(f"wrote the spare table {args.table}")

        # Check the distance to the modules
        # With a plan the centres are those of each module's free spares, and a module with none left drops out.
        if plan is not None:
            free = {name: spare for name, spare in spares.items() if not spare["used"]}
            if not free:
                raise CheckError("the plan uses every spare")
            free_centres = module_centres(free, masters, layout["units"])
            say(f"distance: measured to the free spares of {counted(len(free_centres), 'module')}")
            check_distance(check, layout, masters, spares, free_centres, args.radius, free_only=True)
        else:
            check_distance(check, layout, masters, spares, centres, args.radius)
        layout["nets"] = None

        # Check the spares against the ECO
        say(f"reading {args.change_start}")
        start = read_def(args.change_start, want_nets=False)
        say(f"reading {args.change_def}")
        change = read_def(args.change_def)
        short = check_sizing(check, layout, start, change, masters, kinds, patterns, spares, args.radius,
                             with_used=plan is not None)
    except CheckError as error:
        check.failures.append(f"cannot run: {error}")
    except OSError as error:
        check.failures.append(f"cannot read: {error}")

    result = "PASS" if not check.failures else "FAIL " + "; ".join(check.failures)
    if short and not check.failures:
        result += ", free spares short of the sizing case: " + ", ".join(
            f"{region} {kind} {supply} of {need}" for region, kind, need, supply, _ in short)
    report += ["", result]
    try:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(report) + "\n")
    except OSError as error:
        say(f"FAIL cannot write the report: {error}")
        return 1
    say(result)
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
