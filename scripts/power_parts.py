#!/usr/bin/env python3
"""Power by part and store activity from a sign-off run."""

import argparse
import collections
import pathlib
import re
import sys

PERIOD_NS = 0.678
TREE = re.compile(r"^(clkbuf_|clk_trunk_|clk_delay_|clk_sram_)")
SKIP = re.compile(r"^(FILLER_|TAP_|PHY_EDGE_ROW_)")
BANK_PIN = re.compile(r"g_slice\\?\[(\d)\\?\]\.u_slice\.u_store\.g_bank\\?\[(\d)\\?\]\.g_macro\\?\[0\\?\]\.u_ram\.u_macro\.(\w+)\)")


def part_of(instance, cell):
    leaf = instance.split(".")[-1]
    if SKIP.match(leaf):
        return None
    if cell.startswith("fakeregfile"):
        return "macros"
    if cell.startswith("ICG"):
        return "clock gates"
    if TREE.match(leaf):
        return "tree"
    if leaf.startswith("hold"):
        return "hold buffers"
    if cell.startswith(("DFF", "SDF", "ASYNC_DFF")):
        return "flip-flops"
    return "logic"


def read_parts(path, macro_mw):
    parts = collections.OrderedDict((name, [0, 0.0]) for name in
                                    ("macros", "flip-flops", "tree", "clock gates", "hold buffers", "logic"))
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"power_parts: unexpected header in {path}: {header}")
        total_column = header.index("total_w")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"power_parts: {path}:{number} has {len(fields)} fields")
            part = part_of(fields[0], fields[1])
            if part is None:
                continue
            parts[part][0] += 1
            parts[part][1] += float(fields[total_column]) * 1e3
            if part == "macros":
                parts[part][1] += macro_mw
    return parts


def read_store_activity(path):
    banks = collections.defaultdict(dict)
    with path.open() as annotation:
        for line in annotation:
            match = BANK_PIN.search(line)
            if not match:
                continue
            values = line.rsplit("{", 1)[1].rstrip("}\n").split()
            banks[(int(match.group(1)), int(match.group(2)))][match.group(3)] = (float(values[0]), float(values[1]))
    return banks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=pathlib.Path, help="sign-off run folder")
    parser.add_argument("--macro-mw", type=float, default=3.0, help="estimate added to each macro by sign-off")
    args = parser.parse_args()

    # Sum the instances by part
    print(f"power_parts: reading {args.run / 'power/instances.tsv'}")
    parts = read_parts(args.run / "power/instances.tsv", args.macro_mw)
    total = sum(power for _, power in parts.values())
    print(f"{'Part':<14} {'Cells':>8} {'mW':>8}")
    for name, (count, power) in parts.items():
        print(f"{name:<14} {count:>8} {power:>8.1f}")
    print(f"{'total':<14} {sum(count for count, _ in parts.values()):>8} {total:>8.1f}")

    # Give each bank's access and clock rates as a share of the core cycles
    print(f"power_parts: reading {args.run / 'activity/activity.tcl'}")
    banks = read_store_activity(args.run / "activity/activity.tcl")
    if not banks:
        sys.exit("power_parts: no macro pins in the activity file")
    edges_per_s = 2.0 / (PERIOD_NS * 1e-9)
    print(f"{'Slice':>5} {'Bank':>4} {'writes':>7} {'reads':>7} {'wclk':>7} {'rclk':>7}")
    for (slice_index, bank), pins in sorted(banks.items()):
        missing = {"wen_in", "ren_in", "wclk", "rclk"} - pins.keys()
        if missing:
            sys.exit(f"power_parts: slice {slice_index} bank {bank} lacks {sorted(missing)}")
        print(f"{slice_index:>5} {bank:>4} {pins['wen_in'][1]:>7.3f} {pins['ren_in'][1]:>7.3f} "
              f"{pins['wclk'][0] / edges_per_s:>7.3f} {pins['rclk'][0] / edges_per_s:>7.3f}")
    print("power_parts: writes and reads are the share of time their enable is high, "
          "wclk and rclk the share of cycles with a clock pulse")


if __name__ == "__main__":
    main()
