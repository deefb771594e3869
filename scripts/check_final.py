#!/usr/bin/env python3
"""Final timing and routing check"""

import argparse
import pathlib
import re
import sys

DESIGN = "dinant_dmp"
MODES = ("func", "shift")
CORNERS = {"slow": "SS", "fast": "FF"}
SUMMARY_LINE = re.compile(
    r"^final (\w+) (\w+): setup worst (-?[0-9.]+) ps, total -?[0-9.]+ ps; hold worst (-?[0-9.]+) ps")
ROUTER_COUNT = re.compile(r"Number of violations = (\d+)")


def read_pending(path):
    pending = {}
    if not path.exists():
        return pending
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        if not reason.strip():
            raise ValueError(f"{path}:{number}: {key} has no reason")
        pending[key] = reason.strip()
    return pending


def read_slacks(report_dir):
    slacks = {}
    for mode in MODES:
        for corner in CORNERS:
            path = report_dir / f"summary_final_{mode}_{corner}.txt"
            found = [SUMMARY_LINE.match(line) for line in path.read_text().splitlines()]
            found = [match for match in found if match and match.group(1, 2) == (mode, corner)]
            if len(found) != 1:
                raise ValueError(f"{path}: no single timing line for {mode} at {corner}")
            slacks[(mode, corner)] = (float(found[0].group(3)), float(found[0].group(4)))
    return slacks


def read_router(route_log, drc_report):
    counts = ROUTER_COUNT.findall(route_log.read_text())
    if not counts:
        raise ValueError(f"{route_log}: the router's violation count is missing")
    markers = drc_report.read_text().count("violation type:")
    return max(int(counts[-1]), markers)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", type=pathlib.Path, default=pathlib.Path("build/route/reports"))
    parser.add_argument("--route-log", type=pathlib.Path, required=True)
    parser.add_argument("--drc-report", type=pathlib.Path, required=True)
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("tb/pending"))
    args = parser.parse_args()

    try:
        pending = read_pending(args.pending)
        slacks = read_slacks(args.reports)
        violations = read_router(args.route_log, args.drc_report)
    except (OSError, ValueError) as error:
        print(f"check final: cannot read the reports: {error}")
        return 2

    # Compare each figure with its limit
    misses = []
    for (mode, corner), (setup, hold) in sorted(slacks.items()):
        print(f"check final: {mode} {corner}: setup {setup:.1f} ps, hold {hold:.1f} ps")
        for check, slack in (("setup", setup), ("hold", hold)):
            if slack < 0:
                misses.append((f"{DESIGN}:slack:{check}/{mode}/{CORNERS[corner]}", f"{check} slack {slack:.1f} ps"))
    print(f"check final: router violations {violations}")
    if violations:
        misses.append((f"{DESIGN}:routing", f"{violations} router violations"))

    # Report misses against the pending list
    failed = False
    for key, text in misses:
        if key in pending:
            print(f"check final: pending {key}: {text} ({pending[key]})")
        else:
            print(f"check final: FAIL {key}: {text}")
            failed = True
    if failed:
        return 1
    print("check final: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
