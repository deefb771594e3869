#!/usr/bin/env python3
"""Timing model against the routed netlist."""

import argparse
import re
import sys
from pathlib import Path

GROUPS = {
    "framer_in": ("input", r"rx_"),
    "analyzer_out": ("output", r"tx_"),
    "register_in": ("input", r"reg_"),
    "register_out": ("output", r"reg_"),
}
CHECKS = ("setup", "hold")
CLOCKS = ("clk_core", "clk_reg")

# Printed Liberty and record values carry two decimals, and a slack adds two of them.
ROUNDING = 0.01

# The model was written by the layout tool's timer, and this check times both views with the installed one, whose
# effective-capacitance iteration stops elsewhere. Where no table is interpolated the two disagreed by at most 0.33%
# of the path (0.89 ps of the 273 ps nominal insertion at a register-file read clock, and 0.38 ps of a 323 ps port
# path), so half a percent is allowed.
TIMER_SHARE = 0.005


class CheckError(Exception):
    pass


def say(text):
    print(f"model check: {text}", flush=True)


def read_record(path, view):
    if not path.is_file():
        raise CheckError(f"no record {path}")
    record = {"slack": {}, "latency": {}, "load": {}, "header": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0].startswith("#"):
                record["header"][fields[0][1:]] = fields[1]
            elif fields[0] == "slack" and len(fields) == 7:
                record["slack"][(fields[1], fields[2])] = {
                    "slack": float(fields[3]), "span": float(fields[4]),
                    "start": fields[5], "end": fields[6]}
            elif fields[0] == "latency" and len(fields) == 4:
                values = None if fields[2] == "none" else (float(fields[2]), float(fields[3]))
                record["latency"][fields[1]] = values
            elif fields[0] == "load" and len(fields) == 3:
                record["load"][fields[1]] = float(fields[2])
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise CheckError(f"unparsed line {number} of {path}: {line}")
    if record["header"].get("view") != view:
        raise CheckError(f"{path} is not a {view} record")
    for group in GROUPS:
        for check in CHECKS:
            if (group, check) not in record["slack"]:
                raise CheckError(f"{path} has no {group} {check} slack")
    for clock in CLOCKS:
        if clock not in record["latency"]:
            raise CheckError(f"{path} has no {clock} latency")
    return record


def read_derates(path):
    derates = {}
    for line in Path(path).read_text().splitlines():
        match = re.fullmatch(r"\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-cell_delay\s*", line)
        if match:
            if match.group(1) in derates:
                raise CheckError(f"two {match.group(1)} cell derates in {path}")
            derates[match.group(1)] = float(match.group(2))
    if set(derates) != {"early", "late"}:
        raise CheckError(f"no early and late cell derate for every cell in {path}")
    return derates


# Liberty reading

def parse_liberty(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    token = re.compile(r"\s*(?:(\w+)\s*\(([^)]*)\)\s*(\{|;)|(\w+)\s*:\s*([^;]*);|(\}))")
    root = {"type": "root", "name": "", "attributes": {}, "children": []}
    stack = [root]
    position = 0
    while True:
        match = token.match(text, position)
        if not match:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise CheckError(f"cannot parse {path} near line {line}")
            break
        position = match.end()
        if match.group(6):
            stack.pop()
            if not stack:
                raise CheckError(f"unbalanced braces in {path}")
        elif match.group(4):
            stack[-1]["attributes"][match.group(4)] = match.group(5).strip().strip('"')
        elif match.group(3) == "{":
            group = {"type": match.group(1), "name": match.group(2).strip().strip('"'),
                     "attributes": {}, "children": []}
            stack[-1]["children"].append(group)
            stack.append(group)
        else:
            stack[-1]["attributes"][match.group(1)] = match.group(2)
    if len(stack) != 1:
        raise CheckError(f"unbalanced braces in {path}")
    return root


def numbers(text):
    return [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', text)]


def children(group, kind):
    return [child for child in group["children"] if child["type"] == kind]


def model_pins(path):
    library = parse_liberty(path)
    libraries = children(library, "library")
    if len(libraries) != 1:
        raise CheckError(f"{path} holds {len(libraries)} libraries")
    templates = {template["name"]: template for template in children(libraries[0], "lu_table_template")}
    cells = [cell for cell in children(libraries[0], "cell") if cell["name"] == "dinant_dmp"]
    if len(cells) != 1:
        raise CheckError(f"{path} holds no dinant_dmp")
    pins = {}
    groups = children(cells[0], "pin") + [pin for bus in children(cells[0], "bus") for pin in children(bus, "pin")]
    for pin in groups:
        pins[pin["name"]] = {"capacitance": float(pin["attributes"].get("capacitance", 0)),
                             "timing": children(pin, "timing")}
    return pins, templates


def axis(template, variable):
    for index in ("1", "2"):
        if template["attributes"].get(f"variable_{index}") == variable:
            return index, [float(value) for value in numbers(template["attributes"][f"index_{index}"])[0]]
    raise CheckError(f"template {template['name']} has no {variable} axis")


def interpolation_bound(indices, values, load):
    """Largest error of linear interpolation at load, for a delay that is convex or concave in load.

    The delay then lies between the chord and the neighbouring segments extended across it, so the error is at most
    the gap between the chord and the nearer of those lines.
    """
    if load < indices[0] or load > indices[-1]:
        raise CheckError(f"load {load:.3f} fF is outside the table ({indices[0]} to {indices[-1]} fF)")
    if load in indices:
        return 0.0
    right = next(i for i, index in enumerate(indices) if index > load)
    left = right - 1

    def slope(first, second):
        return (values[second] - values[first]) / (indices[second] - indices[first])

    chord = slope(left, right)
    bounds = []
    if left > 0:
        bounds.append(abs(chord - slope(left - 1, left)) * (load - indices[left]))
    if right < len(indices) - 1:
        bounds.append(abs(slope(right, right + 1) - chord) * (indices[right] - load))
    if not bounds:
        raise CheckError("a load axis of two points gives no bound")
    return min(bounds)


def output_bound(pins, templates, ports, loads):
    """Worst interpolation error over the clock-to-output arcs of ports, at the clock's zero transition."""
    worst = 0.0
    arcs = 0
    for port in ports:
        pin = pins.get(port)
        if pin is None:
            raise CheckError(f"the model has no pin {port}")
        load = loads[port] + pin["capacitance"]
        for timing in pin["timing"]:
            if timing["attributes"].get("timing_type") != "rising_edge":
                continue
            for table in timing["children"]:
                if table["type"] not in ("cell_rise", "cell_fall"):
                    continue
                template = templates.get(table["name"])
                if template is None:
                    raise CheckError(f"{port} uses an unknown template {table['name']}")
                load_index, load_axis = axis(template, "total_output_net_capacitance")
                rows = numbers(table["attributes"]["values"])
                if "variable_2" not in template["attributes"]:
                    row = rows[0]
                else:
                    slew_index, slews = axis(template, "input_net_transition")
                    if slews[0] != 0:
                        raise CheckError(f"{port} has no table row at a zero clock transition")
                    row = rows[0] if slew_index == "1" else [line[0] for line in rows]
                worst = max(worst, interpolation_bound(load_axis, row, load))
                arcs += 1
    if not arcs:
        raise CheckError(f"no clock-to-output arcs on {len(ports)} ports")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--sdc", required=True, help="interface constraints with the derates")
    arguments = parser.parse_args()
    output = Path(arguments.output)

    rows = []
    failed = False
    try:
        derates = read_derates(arguments.sdc)
        for corner in arguments.corners:
            netlist = read_record(output / f"netlist_{corner}.tsv", "netlist")
            model = read_record(output / f"model_{corner}.tsv", "model")
            model_file = model["header"].get("model")
            if not model_file:
                raise CheckError(f"the {corner} model record names no model")
            say(f"{corner}: netlist against {model_file}")
            pins, templates = model_pins(model_file)

            # Compare the port groups
            for group, (side, prefix) in GROUPS.items():
                bound = 0.0
                if side == "output":
                    ports = [port for port in model["load"] if port.startswith(prefix)]
                    bound = output_bound(pins, templates, ports, model["load"]) * derates["late"]
                for check in CHECKS:
                    ours = netlist["slack"][(group, check)]
                    theirs = model["slack"][(group, check)]
                    tolerance = ROUNDING + bound + TIMER_SHARE * ours["span"]
                    difference = theirs["slack"] - ours["slack"]
                    passed = abs(difference) <= tolerance
                    failed |= not passed
                    rows.append((corner, group, check, ours["slack"], theirs["slack"], difference,
                                 tolerance, f"{ROUNDING:.2f} + {bound:.2f} + {TIMER_SHARE * ours['span']:.2f}",
                                 "pass" if passed else "FAIL"))

            # Compare the clock insertion, derated as the top will derate the model's nominal arcs
            for clock in CLOCKS:
                ours = netlist["latency"][clock]
                theirs = model["latency"][clock]
                if theirs is None:
                    verdict = "FAIL" if clock == "clk_core" else "not in model"
                    failed |= clock == "clk_core"
                    for edge, value in zip(("early", "late"), ours):
                        rows.append((corner, clock, f"latency {edge}", value, None, None, None, "", verdict))
                    continue
                for edge, value, nominal in zip(("early", "late"), ours, theirs):
                    derated = nominal * derates[edge]
                    tolerance = ROUNDING + TIMER_SHARE * value
                    difference = derated - value
                    passed = abs(difference) <= tolerance
                    failed |= not passed
                    rows.append((corner, clock, f"latency {edge}", value, derated, difference, tolerance,
                                 f"{ROUNDING:.2f} + 0.00 + {TIMER_SHARE * value:.2f}", "pass" if passed else "FAIL"))
    except CheckError as error:
        say(f"cannot run: {error}")
        say("FAIL")
        return 1

    # Print and keep the table
    def cell(value):
        return "-" if value is None else f"{value:.2f}"

    header = ("corner", "group", "check", "netlist_ps", "model_ps", "difference_ps", "tolerance_ps",
              "rounding + interpolation + timer", "result")
    lines = [header] + [(corner, group, check, cell(ours), cell(theirs), cell(difference), cell(tolerance), terms,
                         verdict)
                        for corner, group, check, ours, theirs, difference, tolerance, terms, verdict in rows]
    widths = [max(len(line[column]) for line in lines) for column in range(len(header))]
    table = ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in lines]
    report = output / "model_check.txt"
    report.write_text("# Generated by scripts/model_check.py\n" + "\n".join(table) + "\n")
    for line in table:
        print(line)
    say(f"table in {report}")
    say("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
