#!/usr/bin/env python3
# Hold buffer and SLVT shares of the routed layout

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

HOLD_AREA_PCT = 7.0
SLVT_CELLS_PCT = 25.0
SLVT_SUFFIX = "_SL"
HOLD_NAME = re.compile(r"^hold\d+$")
BUFFER_MASTER = re.compile(r"^(BUF|HB)")
PHYSICAL_CLASSES = {"CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP"}


class CheckError(Exception):
    pass


def say(text):
    print(f"cell share: {text}", flush=True)


def read_lefs(paths):
    """Return each master's class and area in um2."""
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"no LEF {path}")
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                name = words[1]
                masters[name] = {"class": None, "area": None}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:])
            elif name and words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                masters[name]["area"] = float(words[1]) * float(words[3])
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
    for name, master in masters.items():
        if master["class"] is None or master["area"] is None:
            raise CheckError(f"LEF macro {name} has no class or size")
    return masters


def read_components(path):
    """Return (instance, master) for every component of the DEF."""
    if not path.is_file():
        raise CheckError(f"no DEF {path}")
    with path.open("rb") as layout:
        layout.seek(max(0, path.stat().st_size - 200))
        if b"END DESIGN" not in layout.read():
            raise CheckError(f"{path} does not end with END DESIGN, so it is incomplete")
    components = []
    declared = None
    inside = False
    with path.open() as layout:
        for line in layout:
            if not inside:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                words = stripped.split()
                if len(words) < 3:
                    raise CheckError(f"{path}: cannot read the component line {stripped[:80]}")
                components.append((words[1].replace("\\", ""), words[2]))
            elif stripped and not stripped.startswith("+") and stripped != ";":
                raise CheckError(f"{path}: cannot read the component line {stripped[:80]}")
    if declared is None:
        raise CheckError(f"{path} has no COMPONENTS section")
    if len(components) != declared:
        raise CheckError(f"{path} declares {declared} components but lists {len(components)}")
    return components


def main():
    parser = argparse.ArgumentParser(description="Hold buffer and SLVT shares of the routed layout")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    output = Path(arguments.output)
    output.unlink(missing_ok=True)

    masters = read_lefs(arguments.lef)
    components = read_components(Path(arguments.layout))
    say(f"{len(components)} components in {arguments.layout}")

    # Sort the components
    cells = []
    physical = Counter()
    blocks = 0
    for instance, master in components:
        if master not in masters:
            raise CheckError(f"{instance} is a {master}, which no LEF defines")
        kind = masters[master]["class"]
        if kind.startswith("BLOCK"):
            blocks += 1
        elif kind in PHYSICAL_CLASSES:
            physical[kind] += 1
        elif kind.startswith("CORE"):
            cells.append((instance, master, masters[master]["area"]))
        else:
            raise CheckError(f"{instance} is a {master} of class {kind}, neither a cell, a macro nor fill")
    if not cells:
        raise CheckError("no standard cells found")
    say(f"{len(cells)} standard cells, {blocks} macros, left out: "
        + ", ".join(f"{count} {kind}" for kind, count in sorted(physical.items())))

    # Find the hold buffers
    # Hold repair names each buffer it inserts hold<N>, so buffers are matched on that name, and a hold-named
    # cell of another master stops the check because the rule would then be wrong.
    hold = [(instance, master, area) for instance, master, area in cells
            if HOLD_NAME.match(re.split(r"[./]", instance)[-1])]
    strays = [(instance, master) for instance, master, _ in hold if not BUFFER_MASTER.match(master)]
    if strays:
        raise CheckError(f"{len(strays)} hold-named cells are no buffers, first {strays[0][0]} ({strays[0][1]})")
    if not hold:
        raise CheckError("no cell is named like a hold buffer, so the naming rule no longer holds")
    total_area = sum(area for _, _, area in cells)
    hold_area = sum(area for _, _, area in hold)
    hold_pct = 100 * hold_area / total_area
    for master, count in sorted(Counter(master for _, master, _ in hold).items()):
        say(f"  hold buffers {master}: {count}")
    other_buffers = sum(1 for instance, master, _ in cells if BUFFER_MASTER.match(master)) - len(hold)
    say(f"{len(hold)} hold buffers of {hold_area:.1f} um2 in {total_area:.1f} um2 of cells: {hold_pct:.2f}%"
        f" (limit {HOLD_AREA_PCT:.0f}%), besides {other_buffers} other buffers")

    # Count the SLVT cells
    slvt = sum(1 for _, master, _ in cells if master.endswith(SLVT_SUFFIX))
    slvt_pct = 100 * slvt / len(cells)
    say(f"{slvt} SLVT cells of {len(cells)}: {slvt_pct:.2f}% (limit {SLVT_CELLS_PCT:.0f}%)")

    misses = []
    if hold_pct >= HOLD_AREA_PCT:
        misses.append(f"hold buffers take {hold_pct:.2f}% of cell area, {hold_pct - HOLD_AREA_PCT:.2f} points"
                      f" at or over {HOLD_AREA_PCT:.0f}%")
    if slvt_pct > SLVT_CELLS_PCT:
        misses.append(f"SLVT cells are {slvt_pct:.2f}%, {slvt_pct - SLVT_CELLS_PCT:.2f} points over"
                      f" {SLVT_CELLS_PCT:.0f}%")
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join([
        f"layout {arguments.layout}",
        f"cells {len(cells)} area_um2 {total_area:.3f}",
        f"hold_buffers {len(hold)} area_um2 {hold_area:.3f} share_pct {hold_pct:.3f}",
        f"slvt_cells {slvt} share_pct {slvt_pct:.3f}",
        *(f"miss {miss}" for miss in misses),
        "FAIL" if misses else "PASS",
    ]) + "\n")
    for miss in misses:
        say(f"miss: {miss}")
    say("FAIL" if misses else "PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        say(f"cannot run: {error}")
        say("FAIL")
        sys.exit(1)
