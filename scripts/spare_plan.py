#!/usr/bin/env python3
# Spare module plan

import argparse
import fnmatch
import math
import re
import sys
from collections import Counter, defaultdict


def fail(message):
    print(f"spare plan: {message}")
    sys.exit(1)


# Read cell sizes and classes
def read_lefs(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and macro and macro not in classes:
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


# Read components, nets, core rows and placement blockages of a DEF
def read_def(path, want_nets=True):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units or "\nCOMPONENTS" not in text or "END COMPONENTS" not in text:
        fail(f"{path} has no units or components")
    units = int(units.group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)([^;]*);", section):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not place:
            fail(f"{path}: component {name} is not placed")
        components[name] = (master, int(place.group(1)) / units, int(place.group(2)) / units, place.group(3))
    nets = {}
    if want_nets:
        if "\nNETS" not in text:
            fail(f"{path} has no nets")
        section = text[text.index("\nNETS"):text.index("END NETS")]
        for match in re.finditer(r"-\s+(\S+)([^;]*);", section):
            name, rest = match.groups()
            head = re.split(r"\+ (?:ROUTED|USE|SOURCE|WEIGHT)", rest)[0]
            use = re.search(r"\+ USE (\w+)", rest)
            nets[name] = (re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head), use.group(1) if use else "SIGNAL")
    rows = [(int(x) / units, int(y) / units, int(count), int(pitch) / units) for x, y, count, pitch in
            re.findall(r"\nROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text)]
    blockages = [tuple(int(value) / units for value in match.groups()) for match in
                 re.finditer(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
    return components, nets, rows, blockages


def centre(component, sizes):
    master, x, y, orient = component
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def region_of(name):
    match = re.search(r"g_slice\\\[(\d+)\\\]", name) or re.match(r"eco1_slice(\d+)", name)
    if match:
        return f"slice{match.group(1)}"
    return "core"


def read_table(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                rows.append(line.rstrip("\n").split("\t"))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--change-start", required=True)
    parser.add_argument("--change-def", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--modules", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--radius", type=float, default=40.0)
    parser.add_argument("--spread", type=float, default=4.0)
    parser.add_argument("--clearance", type=float, default=1.0)
    parser.add_argument("--bin", type=float, default=2.0)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    sizes, classes = read_lefs(args.lef)

    # Read the layout
    print(f"spare plan: reading {args.layout}")
    components, _, rows, blockages = read_def(args.layout, want_nets=False)
    if not rows:
        fail("no rows")
    core_x0 = min(row[0] for row in rows)
    core_y0 = min(row[1] for row in rows)
    core_x1 = max(row[0] + row[2] * row[3] for row in rows)
    core_y1 = max(row[1] for row in rows) + 0.27
    cells = [centre(component, sizes) for component in components.values()
             if classes.get(component[0], "") in ("CORE", "CORE TIEHIGH", "CORE TIELOW")]
    macros = [name for name, component in components.items() if classes.get(component[0]) == "BLOCK"]
    print(f"spare plan: core {core_x0:.2f} {core_y0:.2f} {core_x1:.2f} {core_y1:.2f} um, {len(cells)} cells, "
          f"{len(macros)} macros, {len(blockages)} halos")

    # Keep modules out of the halos and the trunk's channel
    # The channel is the spine's kept M7 band, 2.5 um each side of the split buffer's centre, from the lowest
    # trunk buffer on the spine up to the clock pin's buffer. Every trunk buffer keeps a module's spread clear.
    clear = args.clearance
    keep_out = [(x0 - clear, y0 - clear, x1 + clear, y1 + clear) for x0, y0, x1, y1 in blockages]
    trunk = {name: centre(component, sizes) for name, component in components.items()
             if re.match(r"clk_trunk_\d+_buf$", name)}
    if "clk_trunk_0_buf" not in trunk or "clk_trunk_1_buf" not in trunk:
        fail("no clock pin buffer or split buffer of the trunk found")
    spine_x = trunk["clk_trunk_1_buf"][0]
    spine_low = min(y for x, y in trunk.values() if abs(x - spine_x) < 5.0)
    spine_high = trunk["clk_trunk_0_buf"][1]
    keep_out.append((spine_x - 2.5 - clear, spine_low - clear, spine_x + 2.5 + clear, spine_high + clear))
    for x, y in trunk.values():
        keep_out.append((x - args.spread, y - args.spread, x + args.spread, y + args.spread))
    print(f"spare plan: trunk channel at x {spine_x:.2f} um from y {spine_low:.2f} to {spine_high:.2f} um, "
          f"{len(trunk)} trunk buffers kept clear")

    # Bin the cells and list the candidate centres
    step = args.bin
    occupied = sorted({(int((x - core_x0) // step), int((y - core_y0) // step)) for x, y in cells})
    bin_index = {key: index for index, key in enumerate(occupied)}
    reach = args.radius - args.spread - step
    candidates = []
    y = core_y0 + clear
    while y <= core_y1 - clear:
        x = core_x0 + clear
        while x <= core_x1 - clear:
            if not any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in keep_out):
                candidates.append((round(x, 3), round(y, 3)))
            x += step
        y += step
    print(f"spare plan: {len(occupied)} occupied bins of {step} um, {len(candidates)} candidate centres")

    # Find each candidate's reach over the bins
    masks = []
    span = int(reach // step) + 1
    for x, y in candidates:
        column = int((x - core_x0) // step)
        row = int((y - core_y0) // step)
        mask = 0
        for dx in range(-span, span + 1):
            for dy in range(-(span - abs(dx)), span - abs(dx) + 1):
                key = (column + dx, row + dy)
                if key in bin_index:
                    bin_x = core_x0 + (key[0] + 0.5) * step
                    bin_y = core_y0 + (key[1] + 0.5) * step
                    if abs(bin_x - x) + abs(bin_y - y) <= reach:
                        mask |= 1 << bin_index[key]
        masks.append(mask)

    # Cover every occupied bin, greedily
    uncovered = (1 << len(occupied)) - 1
    chosen = []
    while uncovered:
        best = max(range(len(candidates)), key=lambda index: ((masks[index] & uncovered).bit_count(), -index))
        gain = (masks[best] & uncovered).bit_count()
        if gain == 0:
            fail(f"{uncovered.bit_count()} bins cannot be reached by any candidate")
        chosen.append(candidates[best])
        uncovered &= ~masks[best]
    print(f"spare plan: {len(chosen)} modules cover every cell within {args.radius - args.spread:.1f} um")

    # Find the change of release 2.1 and its regions
    print(f"spare plan: reading {args.change_start} and {args.change_def}")
    start, _, _, _ = read_def(args.change_start, want_nets=False)
    changed, nets, _, _ = read_def(args.change_def)
    physical = ("CORE SPACER", "CORE WELLTAP")
    change = {name: component for name, component in changed.items()
              if name not in start and classes.get(component[0], "") not in physical}
    scan_enables = {name for name, (pins, _) in nets.items() if any(pin == "SE" for _, pin in pins)}
    anchors = defaultdict(set)
    neighbours = defaultdict(set)
    for name, (pins, use) in nets.items():
        if use == "CLOCK" or name in scan_enables:
            continue
        members = [inst for inst, _ in pins if inst != "PIN"]
        for member in members:
            if member in change:
                anchors[member].update(inst for inst in members if inst in start)
                neighbours[member].update(inst for inst in members if inst in change and inst != member)

    # Give a cell that meets only other new cells the anchors of those cells
    for _ in range(4):
        for name in sorted(change):
            if not anchors[name]:
                anchors[name] = set().union(*(anchors[other] for other in neighbours[name]))
    regions = {}
    for name in sorted(change):
        if re.search(r"g_slice\\\[\d+\\\]", name) or name.startswith("eco1_slice"):
            regions[name] = region_of(name)
        elif name.startswith("eco1_identifier"):
            regions[name] = "core"
        else:
            # Let only named registers and gates vote, since repair buffers carry flat names
            votes = Counter(region_of(anchor) for anchor in anchors[name] if "." in anchor) \
                or Counter(region_of(anchor) for anchor in anchors[name])
            regions[name] = min(votes.items(), key=lambda item: (-item[1], item[0]))[0] if votes else "core"

    # Map the change onto spare kinds
    mapping = read_table(args.map)
    need = defaultdict(Counter)
    region_anchors = defaultdict(set)
    for name, region in regions.items():
        master = change[name][0]
        kinds = next((row[1].split() for row in mapping if fnmatch.fnmatch(master, row[0])), None)
        if kinds is None:
            fail(f"{master} of {name} has no spare kinds in {args.map}")
        need[region].update(kinds)
        region_anchors[region].update(anchors[name])
    print(f"spare plan: change of {len(change)} cells in {len(need)} regions")

    # Add modules where a region reaches too few for its share
    # A module counts for a region if its centre lies within reach of one of the region's anchors, less a module's
    # spread on both sides. The module with the most anchors in reach is added first.
    module_rows = read_table(args.modules)
    content = {row[0]: int(row[2]) for row in module_rows}
    reach = args.radius - 2 * args.spread
    for region in sorted(need):
        for kind in need[region]:
            if kind not in content:
                fail(f"kind {kind} is not in the module table")
        points = [centre(components[anchor], sizes) for anchor in region_anchors[region]]

        def anchors_in_reach(point):
            return sum(1 for px, py in points if abs(point[0] - px) + abs(point[1] - py) <= reach)

        wanted = max(math.ceil(count / content[kind]) for kind, count in need[region].items())
        found = sum(1 for point in chosen if anchors_in_reach(point))
        added = 0
        while found < wanted:
            best = max((point for point in candidates if point not in chosen),
                       key=lambda point: (anchors_in_reach(point), -point[1], -point[0]))
            if anchors_in_reach(best) == 0:
                fail(f"{region} cannot reach {wanted} modules")
            chosen.append(best)
            found += 1
            added += 1
        print(f"spare plan: {region} needs {dict(sorted(need[region].items()))}, {wanted} modules in reach of "
              f"{len(points)} anchors, {added} added")
    cells = len(chosen) * sum(content.values())
    print(f"spare plan: {len(chosen)} modules of {sum(content.values())} cells, {cells} in all")

    # Write the centres
    with open(args.output, "w") as output:
        for index, (x, y) in enumerate(sorted(chosen, key=lambda point: (point[1], point[0]))):
            output.write(f"m{index:02d} {x:.3f} {y:.3f}\n")
    print(f"spare plan: {len(chosen)} module centres written to {args.output}")


if __name__ == "__main__":
    main()
