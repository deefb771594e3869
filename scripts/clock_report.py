#!/usr/bin/env python3
# SRAM clock report

import argparse
import re
import sys
from pathlib import Path

SIDES = ("write", "read", "data")
SLICE = re.compile(r"^g_slice\[(\d+)\]")


class CheckError(Exception):
    pass


def say(text):
    print(f"clock report: {text}", flush=True)


def midpoint(early, late):
    return (float(early) + float(late)) / 2


def read_corner(folder, corner):
    """Return the sinks' arrivals by instance and the macros' records at one corner."""
    sinks_path = folder / corner / "sinks.tsv"
    paths_path = folder / corner / "paths.tsv"
    for path in (sinks_path, paths_path):
        if not path.is_file():
            raise CheckError(f"no record {path}")

    header = {}
    arrivals = {}
    for number, line in enumerate(sinks_path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if line.startswith("#") and len(fields) == 2:
            header[fields[0][1:]] = fields[1]
            continue
        if len(fields) != 5 or "none" in fields:
            raise CheckError(f"{sinks_path} line {number} is not a clocked sink: {line[:80]}")
        arrivals[fields[2]] = midpoint(fields[3], fields[4])
    if header.get("corner") != corner:
        raise CheckError(f"{sinks_path} holds corner {header.get('corner')}, not {corner}")
    if header.get("spef_warnings") != "0" or header.get("partly_unannotated_drivers") != "0":
        raise CheckError(f"the parasitics do not match the netlist at {corner}"
                         f" ({header.get('spef')} against {header.get('netlist')})")
    clock_pins = {}
    for pin in arrivals:
        instance, _, name = pin.rpartition("/")
        clock_pins.setdefault(instance, {})[name] = pin

    macros = {}
    for number, line in enumerate(paths_path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if line.startswith("#"):
            continue
        if len(fields) == 4 and fields[0] in ("launch", "capture"):
            kind, macro, side, pin = fields
            record = macros.setdefault(macro, {"registers": {}, "other": {}, "slack": {}})
            instance = pin.rpartition("/")[0]
            if instance in clock_pins and instance != macro:
                pins = clock_pins[instance]
                sink = pins.get("CLK") or pins.get("rclk") or next(iter(pins.values()))
                record["registers"].setdefault(side, {})[sink] = arrivals[sink]
            else:
                record["other"].setdefault(side, set()).add(pin)
        elif len(fields) == 6 and fields[0] in ("setup", "hold"):
            kind, macro, side, slack, start, end = fields
            record = macros.setdefault(macro, {"registers": {}, "other": {}, "slack": {}})
            if slack == "none":
                raise CheckError(f"{corner}: no timed {kind} path on the {side} side of {macro}")
            record["slack"][(kind, side)] = (float(slack), start, end)
        else:
            raise CheckError(f"{paths_path} line {number} is not a path record: {line[:80]}")

    for macro, record in macros.items():
        for name in ("wclk", "rclk"):
            pin = f"{macro}/{name}"
            if pin not in arrivals:
                raise CheckError(f"{corner}: no arrival at {pin}")
            record[name] = arrivals[pin]
        for side in SIDES:
            if not record["registers"].get(side):
                raise CheckError(f"{corner}: no registers found on the {side} side of {macro}")
            for kind in ("setup", "hold"):
                if (kind, side) not in record["slack"]:
                    raise CheckError(f"{corner}: no {kind} record on the {side} side of {macro}")
    return header, macros


def statistics(times):
    values = list(times.values())
    return min(values), sum(values) / len(values), max(values)


def table(rows, columns):
    widths = [max(len(column), *(len(row[index]) for row in rows)) for index, column in enumerate(columns)]
    rule = "  ".join("-" * width for width in widths)
    lines = [rule, "  ".join(column.ljust(width) for column, width in zip(columns, widths)), rule]
    lines += ["  ".join(cell.rjust(width) if index else cell.ljust(width)
                        for index, (cell, width) in enumerate(zip(row, widths))) for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="SRAM clock report")
    parser.add_argument("--build", required=True, help="folder with one subfolder of records per corner")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--macros", type=int, default=24, help="register-file macros in the layout")
    parser.add_argument("--output", required=True)
    parser.add_argument("--lead-min", type=float, required=True, help="least wclk and rclk lead allowed, in ps")
    parser.add_argument("--lead-max", type=float, required=True, help="greatest wclk and rclk lead allowed, in ps")
    parser.add_argument("--capture-lag-min", type=float, required=True,
                        help="least capture lag allowed at the setup corner, in ps")
    parser.add_argument("--setup-corner", default="SS", help="corner at which the capture lag is bounded")
    arguments = parser.parse_args()
    output = Path(arguments.output)
    output.unlink(missing_ok=True)

    # Read every corner
    corners = {}
    for corner in arguments.corners:
        header, macros = read_corner(Path(arguments.build), corner)
        if len(macros) != arguments.macros:
            raise CheckError(f"{corner}: {len(macros)} macros recorded, expected {arguments.macros}")
        corners[corner] = (header, macros)
        say(f"{corner}: {len(macros)} macros from {header.get('netlist')} with {header.get('spef')}")

    # Build one row per macro and corner
    columns = ["Macro", "Corner", "wclk", "rclk",
               "Write launch min/mean/max", "wclk lead", "Write setup", "Write hold",
               "Read launch min/mean/max", "rclk lead", "Read setup", "Read hold",
               "Capture min/mean/max", "Capture lag", "Data setup", "Data hold"]
    rows = []
    negative = []
    outside = []
    groups = {}
    for corner, (header, macros) in corners.items():
        for macro in sorted(macros):
            record = macros[macro]
            write = statistics(record["registers"]["write"])
            read = statistics(record["registers"]["read"])
            capture = statistics(record["registers"]["data"])
            slack = {key: value[0] for key, value in record["slack"].items()}
            rows.append([macro, corner, f"{record['wclk']:.1f}", f"{record['rclk']:.1f}",
                         f"{len(record['registers']['write'])}: " + "/".join(f"{value:.1f}" for value in write),
                         f"{write[1] - record['wclk']:.1f}",
                         f"{slack[('setup', 'write')]:.1f}", f"{slack[('hold', 'write')]:.1f}",
                         f"{len(record['registers']['read'])}: " + "/".join(f"{value:.1f}" for value in read),
                         f"{read[1] - record['rclk']:.1f}",
                         f"{slack[('setup', 'read')]:.1f}", f"{slack[('hold', 'read')]:.1f}",
                         f"{len(record['registers']['data'])}: " + "/".join(f"{value:.1f}" for value in capture),
                         f"{capture[1] - record['rclk']:.1f}",
                         f"{slack[('setup', 'data')]:.1f}", f"{slack[('hold', 'data')]:.1f}"])
            for name, lead in (("wclk", write[1] - record["wclk"]), ("rclk", read[1] - record["rclk"])):
                if not arguments.lead_min <= lead <= arguments.lead_max:
                    outside.append(f"{corner} {macro}/{name} lead {lead:.1f} ps")
            if corner == arguments.setup_corner and capture[1] - record["rclk"] < arguments.capture_lag_min:
                outside.append(f"{corner} {macro} capture lag {capture[1] - record['rclk']:.1f} ps")
            for (kind, side), (value, start, end) in record["slack"].items():
                if kind == "hold" and value < 0:
                    negative.append(f"{corner} {side} hold {value:.1f} ps from {start} to {end}")
            match = SLICE.match(macro)
            group = groups.setdefault((f"slice {match.group(1)}" if match else "other", corner), [])
            group.append((record, write[1] - record["wclk"], read[1] - record["rclk"], capture[1] - record["rclk"]))

    # Summarize each slice's macros
    summary_columns = ["Group", "Corner", "Macros", "SRAM clock range", "wclk lead range", "rclk lead range",
                       "Worst write setup/hold", "Worst read setup/hold", "Worst data setup/hold"]
    summary = []
    for (group, corner), members in sorted(groups.items(), key=lambda item: (item[0][1] != "SS", item[0])):
        clocks = [member[0][name] for member in members for name in ("wclk", "rclk")]
        worst = {}
        for kind in ("setup", "hold"):
            for side in SIDES:
                worst[(kind, side)] = min(member[0]["slack"][(kind, side)][0] for member in members)
        summary.append([group, corner, str(len(members)), f"{min(clocks):.1f} to {max(clocks):.1f}",
                        f"{min(member[1] for member in members):.1f} to {max(member[1] for member in members):.1f}",
                        f"{min(member[2] for member in members):.1f} to {max(member[2] for member in members):.1f}",
                        *(f"{worst[('setup', side)]:.1f} / {worst[('hold', side)]:.1f}" for side in SIDES)])

    # Write the report
    lines = ["Dinant-DMP SRAM clock report", "Written by scripts/clock_report.py (make clock-report) from the layout checks' timing records.", ""]
    for corner, (header, _) in corners.items():
        lines.append(f"{corner}: netlist {header.get('netlist')}, parasitics {header.get('spef')}")
    lines += [
        "Mode: functional (constraints/func.sdc), clock clk_core, propagated.",
        "",
        "Arrivals are in ps, each the midpoint of the early and late rising clock arrival at the pin. Write launch",
        "counts the flip-flops that launch wdata_in, wmask_in, waddr_in and wen_in, read launch those that launch",
        "raddr_in and ren_in, and capture those that take rdata_out, each with the minimum, mean and maximum of their",
        "clock arrivals. A lead is the mean launch arrival less the SRAM clock arrival, so a positive lead means the",
        "SRAM clock arrives first. The capture lag is the mean capture arrival less the rclk arrival. Slacks are the",
        "worst setup and hold of those paths in ps, with the constraints' derates and uncertainty.",
        "",
        "Summary by slice",
        "",
    ]
    lines += table(summary, summary_columns)
    lines += ["", "Macros", ""]
    lines += table(rows, columns)
    lines.append("")
    others = {(corner, side): pins for corner, (_, macros) in corners.items()
              for record in macros.values() for side, pins in record["other"].items()}
    for (corner, side), pins in sorted(others.items()):
        lines.append(f"{corner}: {len(pins)} {side} startpoints or endpoints that are not clocked registers,"
                     f" first {sorted(pins)[0]}")
    lines += [f"Negative hold: {text}" for text in negative]
    lines.append("Hold between the SRAMs and their registers: " + ("FAIL" if negative else "closed"))
    lines += [f"Outside the range: {text}" for text in outside]
    lines.append(f"SRAM clock leads within {arguments.lead_min:g} to {arguments.lead_max:g} ps, capture lag at"
                 f" {arguments.setup_corner} at least {arguments.capture_lag_min:g} ps: " + ("FAIL" if outside else "met"))
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines) + "\n")

    # Print the summary
    for line in table(summary, summary_columns):
        print(line)
    say(f"wrote {output} with {len(rows)} rows")
    for text in negative:
        say(f"negative hold: {text}")
    for text in outside:
        say(f"outside the range: {text}")
    if negative or outside:
        say(f"{len(negative)} negative hold slacks between the SRAMs and their registers,"
            f" {len(outside)} leads or lags outside the range")
        say("FAIL")
        return 1
    worst = min(member[0]["slack"][("hold", side)][0] for members in groups.values() for member in members
                for side in SIDES)
    leads = [member[index] for members in groups.values() for member in members for index in (1, 2)]
    say(f"hold closed between the SRAMs and their registers, worst {worst:.1f} ps")
    lags = [member[3] for (group, corner), members in groups.items() if corner == arguments.setup_corner
            for member in members]
    say(f"SRAM clock leads {min(leads):.1f} to {max(leads):.1f} ps, within {arguments.lead_min:g} to"
        f" {arguments.lead_max:g} ps")
    say(f"capture lag at {arguments.setup_corner} at least {min(lags):.1f} ps, bound {arguments.capture_lag_min:g} ps")
    say("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        say(f"cannot run: {error}")
        say("FAIL")
        sys.exit(1)
