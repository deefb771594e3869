#!/usr/bin/env python3
# Netlist X check

import argparse
import re
import sys
from pathlib import Path

PORTS = ["clk_core", "clk_reg", "rst_core_n", "rst_reg_n", "rx_data", "rx_valid", "rx_frame_start", "rx_cm",
         "tx_data", "tx_valid", "tx_event", "reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata",
         "scan_en", "scan_in", "scan_out"]
CONTROL = ["tx_valid", "tx_event", "reg_ack"]
DATA = ["tx_data", "reg_rdata"]
ROW = re.compile(r"^x_check_tb: +(\w+) +(-?\d+) +(\d+) +(-?\d+) +(\d+)$")


class CheckError(Exception):
    pass


def say(text):
    print(f"x_check: {text}", flush=True)


# Check the netlist holds the top with every port, and its cells are all modelled
def inputs(arguments):
    netlist = Path(arguments.netlist)
    if not netlist.is_file():
        raise CheckError(f"no netlist {netlist}")
    text = netlist.read_text()
    header = re.search(r"^\s*module\s+dinant_dmp\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        raise CheckError(f"{netlist} has no module dinant_dmp")
    ports = re.findall(r"\w+", header.group(1))
    if sorted(ports) != sorted(PORTS):
        raise CheckError(f"{netlist} ports differ: {sorted(set(ports) ^ set(PORTS))}")
    masters = set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.M)) - {"module"}
    modelled = set()
    for model in arguments.models:
        path = Path(model)
        if not path.is_file():
            raise CheckError(f"no model file {path}")
        modelled |= set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    unmodelled = sorted(masters - modelled)
    if unmodelled:
        raise CheckError(f"{len(unmodelled)} cells have no model, first {unmodelled[0]}")
    say(f"{netlist} has the top's {len(PORTS)} ports and {len(masters)} cell types, all modelled")


# Read the testbench's record and judge it
def judge(arguments):
    log = Path(arguments.log)
    if not log.is_file():
        raise CheckError(f"no simulation log {log}")
    lines = log.read_text().splitlines()
    rows = {}
    for line in lines:
        match = ROW.match(line)
        if match:
            rows[match.group(1)] = [int(value) for value in match.groups()[1:]]
    if sorted(rows) != sorted(CONTROL + DATA):
        raise CheckError(f"{log} reports {sorted(rows)}, not every output")

    say("output     known from edge  unknown after bound  nonzero when idle  role")
    for name in CONTROL + DATA:
        known_from, unknown, _, nonzero = rows[name]
        role = "control" if name in CONTROL else "data, reported"
        say(f"{name:9s}  {known_from:15d}  {unknown:19d}  {nonzero:17d}  {role}")
    for name in DATA:
        if rows[name][1]:
            say(f"warning: {name} was unknown at {rows[name][1]} samples after its bound")
        if rows[name][3]:
            say(f"warning: {name} was not 0 at {rows[name][3]} samples where it must be 0")

    errors = [line for line in lines if line.startswith("ERROR") or "x_check_tb: FAIL" in line]
    for line in errors:
        say(line)
    if arguments.status != 0 or errors or "x_check_tb: PASS" not in lines:
        raise CheckError(f"simulation exit {arguments.status}, {len(errors)} errors")
    bad = [name for name in CONTROL if rows[name][1] or rows[name][0] < 0]
    if bad:
        raise CheckError(f"{', '.join(bad)} unknown after reset")
    say("tx_valid, tx_event and reg_ack are known from their reset bounds to the end")


def main():
    parser = argparse.ArgumentParser(description="X check of the synthesized netlist")
    parser.add_argument("step", choices=["inputs", "judge"])
    parser.add_argument("--netlist")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--log")
    parser.add_argument("--status", type=int, default=1)
    arguments = parser.parse_args()
    try:
        if arguments.step == "inputs":
            if not arguments.netlist:
                raise CheckError("inputs needs --netlist")
            inputs(arguments)
        else:
            if not arguments.log:
                raise CheckError("judge needs --log")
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
