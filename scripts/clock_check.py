#!/usr/bin/env python3
# Clock skew and insertion check

import argparse
import sys
from pathlib import Path

WINDOW_PS = 60.0
INSERTION_PS = 380.0
JUDGED_CORNER = "SS"


class CheckError(Exception):
    pass


def say(text):
    print(f"clock check: {text}", flush=True)


def read_sinks(path, corner):
    """Return the header and the sinks as (kind, clock, pin, early, late) from one corner's record."""
    if not path.is_file():
        raise CheckError(f"no arrival record {path}")
    header = {}
    sinks = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if line.startswith("#") and len(fields) == 2:
            header[fields[0][1:]] = fields[1]
            continue
        if len(fields) != 5 or fields[0] not in ("flop", "sram"):
            raise CheckError(f"{path} line {number} is not a sink: {line[:80]}")
        kind, clocks, pin, early, late = fields
        if clocks == "none" or early == "none":
            raise CheckError(f"{path}: no clock reaches {pin}")
        try:
            early, late = float(early), float(late)
        except ValueError:
            raise CheckError(f"{path} line {number} has no arrival: {line[:80]}")
        for clock in clocks.split(","):
            sinks.append((kind, clock, pin, early, late))
    if header.get("corner") != corner:
        raise CheckError(f"{path} holds corner {header.get('corner')}, not {corner}")
    for key in ("spef_warnings", "partly_unannotated_drivers"):
        if key not in header or not header[key].isdigit():
            raise CheckError(f"{path} has no {key} line")
        if int(header[key]) > 0:
            raise CheckError(f"the parasitics do not match the netlist at {corner}: {header[key]} {key.replace('_', ' ')}"
                             f" ({header.get('spef')} against {header.get('netlist')})")
    if not sinks:
        raise CheckError(f"{path} holds no sinks")
    return header, sinks


def span(sinks):
    """Earliest and latest sink by the midpoint of early and late arrival."""
    points = sorted(((early + late) / 2, pin) for _, _, pin, early, late in sinks)
    return points[0], points[-1], sum(point for point, _ in points) / len(points)


def measure(corner, sinks, macros):
    """Print one corner's figures per clock and return them."""
    figures = {}
    for clock in sorted({sink[1] for sink in sinks}):
        chosen = [sink for sink in sinks if sink[1] == clock]
        flops = [sink for sink in chosen if sink[0] == "flop"]
        srams = [sink for sink in chosen if sink[0] == "sram"]
        (earliest, early_pin), (latest, late_pin), mean = span(chosen)
        window = latest - earliest
        figures[clock] = {"window": window, "latest": latest, "earliest": earliest}
        say(f"{corner} {clock}: {len(flops)} flip-flop and {len(srams)} SRAM clock pins, mean arrival {mean:.1f} ps")
        say(f"{corner} {clock}:   earliest {earliest:.1f} ps at {early_pin}")
        say(f"{corner} {clock}:   latest   {latest:.1f} ps at {late_pin}")
        say(f"{corner} {clock}:   window {window:.1f} ps, latest insertion {latest:.1f} ps,"
            f" latest late arrival {max(sink[4] for sink in chosen):.1f} ps")
        if flops:
            (first, _), (last, _), _ = span(flops)
            say(f"{corner} {clock}:   flip-flops alone {first:.1f} to {last:.1f} ps ({last - first:.1f} ps)")
        if srams:
            (first, _), (last, _), _ = span(srams)
            say(f"{corner} {clock}:   SRAM clock pins alone {first:.1f} to {last:.1f} ps ({last - first:.1f} ps)")
    srams = {sink[2] for sink in sinks if sink[0] == "sram"}
    if len(srams) != 2 * macros:
        raise CheckError(f"{corner}: {len(srams)} SRAM clock pins, expected rclk and wclk of {macros} macros")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Clock skew and insertion check")
    parser.add_argument("--build", required=True, help="folder with one subfolder of records per corner")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--macros", type=int, default=24, help="register-file macros in the layout")
    arguments = parser.parse_args()

    summary = Path(arguments.build) / "clock_check.txt"
    summary.unlink(missing_ok=True)
    if JUDGED_CORNER not in arguments.corners:
        raise CheckError(f"corner {JUDGED_CORNER} is not among {arguments.corners}")
    results = {}
    for corner in arguments.corners:
        header, sinks = read_sinks(Path(arguments.build) / corner / "sinks.tsv", corner)
        say(f"{corner}: {header.get('netlist')} with {header.get('spef')}")
        results[corner] = measure(corner, sinks, arguments.macros)

    # Judge the slow corner
    misses = []
    for clock, figures in sorted(results[JUDGED_CORNER].items()):
        if figures["window"] > WINDOW_PS:
            misses.append(f"{clock} window {figures['window']:.1f} ps exceeds {WINDOW_PS:.0f} ps"
                          f" by {figures['window'] - WINDOW_PS:.1f} ps")
        if figures["latest"] > INSERTION_PS:
            misses.append(f"{clock} latest insertion {figures['latest']:.1f} ps exceeds {INSERTION_PS:.0f} ps"
                          f" by {figures['latest'] - INSERTION_PS:.1f} ps")
    lines = [f"{corner} {clock} window {figures['window']:.1f} ps latest {figures['latest']:.1f} ps"
             for corner, clocks in results.items() for clock, figures in sorted(clocks.items())]
    lines += [f"miss {miss}" for miss in misses]
    lines.append("FAIL" if misses else "PASS")
    summary.write_text("\n".join(lines) + "\n")
    for miss in misses:
        say(f"{JUDGED_CORNER} miss: {miss}")
    if misses:
        say("FAIL")
        return 1
    say(f"every clock within {WINDOW_PS:.0f} ps window and {INSERTION_PS:.0f} ps insertion at {JUDGED_CORNER}")
    say("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        say(f"cannot run: {error}")
        say("FAIL")
        sys.exit(1)
