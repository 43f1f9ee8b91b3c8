#!/usr/bin/env python3
"""Failing setup and recovery endpoints by path class and by unit, from a sign-off timing run.

Reads the endpoint table (sta.tsv) that the sign-off's timing check leaves in OUT/timing/MODE/CORNER/,
keeps the worst path of each endpoint, and prints two tables. Exits 1 when the table is missing, has a
line it can't read, or holds no endpoint at all.
"""

import argparse
import re
import sys

SRAM_PIN = re.compile(r"^(u_[a-z_0-9]+)\.u_sram/([a-z]+)(\d)")
SRAM_GATE = re.compile(r"^(u_[a-z_0-9]+)\.u_port(\d)_gate\.")
ROW_START = re.compile(r"^(u_row\d+)\.(broadcast_|g_cell\[)")
ROW_END = re.compile(r"^(u_row\d+)\.(g_cell\[|slot_entry)")
PCLK_SIDE = ("u_bridge.", "u_pclk_reset.")

CLASSES = [
    ("row loop", "R4 copies and cell state to the cells' state, clock gates and the slot table"),
    ("map port 0", "requests into map port 0, its pins and its clock gate"),
    ("SRAM inputs", "other SRAM input pins and their port clock gates"),
    ("SRAM reads", "half-cycle reads from the SRAM outputs"),
    ("reset recovery", "clk reset release at the reset pins"),
    ("crossings", "bounded paths between pclk and clk"),
    ("ports", "paths from or to a port"),
    ("core registers", "every other register-to-register path on clk"),
]


def unit_of(pin):
    name = pin.split("/")[0]
    return name.split(".")[0] if "." in name else "(port)"


def on_pclk(pin):
    return pin.startswith(PCLK_SIDE)


def classify(check, end, start):
    if check == "recovery":
        return "reset recovery"
    if on_pclk(start) != on_pclk(end):
        return "crossings"
    sram_end = SRAM_PIN.match(end)
    gate_end = SRAM_GATE.match(end)
    if (sram_end and sram_end.group(1).startswith("u_map") and sram_end.group(3) == "0") or \
       (gate_end and gate_end.group(1).startswith("u_map") and gate_end.group(2) == "0"):
        return "map port 0"
    if sram_end or gate_end:
        return "SRAM inputs"
    if SRAM_PIN.match(start):
        return "SRAM reads"
    row_start = ROW_START.match(start)
    row_end = ROW_END.match(end)
    if row_start and row_end and row_start.group(1) == row_end.group(1):
        return "row loop"
    if "/" not in start or "/" not in end:
        return "ports"
    return "core registers"


def read_endpoints(path, checks):
    worst = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"path_classes: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            sys.exit(f"path_classes: {path}:{number}: {len(fields)} fields in a slack line, 7 expected")
        side, check, _, slack, end, start = fields[1:]
        if side != "max" or check not in checks:
            continue
        try:
            value = float(slack)
        except ValueError:
            sys.exit(f"path_classes: {path}:{number}: slack '{slack}' is not a number")
        if end not in worst or value < worst[end][0]:
            worst[end] = (value, check, start)
    if not worst:
        sys.exit(f"path_classes: {path} holds no {'/'.join(checks)} endpoint")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table", help="sta.tsv of one mode and corner")
    parser.add_argument("--label", default="", help="name of the run, printed above the tables")
    arguments = parser.parse_args()

    endpoints = read_endpoints(arguments.table, ("setup", "recovery", "output"))
    classes = {name: [] for name, _ in CLASSES}
    units = {}
    for end, (slack, check, start) in endpoints.items():
        if slack >= 0:
            continue
        classes[classify(check, end, start)].append((slack, end, start))
        units.setdefault(unit_of(end), []).append(slack)

    failing = sum(len(paths) for paths in classes.values())
    total = sum(slack for paths in classes.values() for slack, _, _ in paths)
    if arguments.label:
        print(arguments.label)
    print(f"{len(endpoints)} endpoints, {failing} fail, total negative slack {total:.3f} ns")
    print()
    print(f"{'class':<16} {'fail':>5} {'TNS ns':>9} {'worst ns':>9}  worst path")
    for name, _ in CLASSES:
        paths = sorted(classes[name])
        if not paths:
            print(f"{name:<16} {0:>5} {0.0:>9.3f} {'-':>9}")
            continue
        slack, end, start = paths[0]
        print(f"{name:<16} {len(paths):>5} {sum(p[0] for p in paths):>9.3f} {slack:>9.3f}  {start} -> {end}")
    print()
    print(f"{'unit':<16} {'fail':>5} {'TNS ns':>9} {'worst ns':>9}")
    for unit, slacks in sorted(units.items(), key=lambda item: sum(item[1])):
        print(f"{unit:<16} {len(slacks):>5} {sum(slacks):>9.3f} {min(slacks):>9.3f}")


if __name__ == "__main__":
    main()
