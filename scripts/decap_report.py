#!/usr/bin/env python3
"""Decap and fill in a placed DEF: count, area, share of the free sites by region, and an estimate of the
decap capacitance from the cells' transistor sizes and the kit's gate oxide."""

import argparse
import re
import sys

EPSILON_0 = 8.854e-12


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    macro = match.group(1)
                    continue
                match = re.match(r"\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", line)
                if match and macro:
                    sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def def_components(path):
    units = None
    components = []
    with open(path) as design:
        text = design.read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit("no COMPONENTS section")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components.append((name, master, int(x) / units, int(y) / units, orient))
    core = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    return components, [int(value) / units for value in core.groups()]


def gate_areas(spice, masters):
    """Gate area in um2 of each decap cell, from the W and L of its transistors."""
    areas = {}
    cell = None
    with open(spice) as netlist:
        for line in netlist:
            match = re.match(r"\.subckt\s+(\S+)", line, re.I)
            if match:
                cell = match.group(1) if match.group(1) in masters else None
                if cell:
                    areas[cell] = 0.0
                continue
            if line.lower().startswith(".ends"):
                cell = None
                continue
            if cell and line.startswith("X"):
                width = re.search(r"\bw=([0-9.e+-]+)u", line)
                length = re.search(r"\bl=([0-9.e+-]+)u", line)
                if not (width and length):
                    sys.exit(f"unreadable transistor in {cell}: {line.strip()}")
                # the cell netlists give sizes in units of 1e-6 um
                areas[cell] += float(width.group(1)) * 1e-6 * float(length.group(1)) * 1e-6
    missing = set(masters) - set(areas)
    if missing:
        sys.exit(f"no netlist for {sorted(missing)}")
    return areas


def oxide_capacitance(model):
    """Gate oxide capacitance in fF/um2 from the model's toxe and epsrox."""
    with open(model) as card:
        text = card.read()
    thickness = re.search(r"toxe\s*=\s*\{?\s*([0-9.]+e-0*9)", text)
    permittivity = re.search(r"epsrox\s*=\s*([0-9.]+)", text)
    if not (thickness and permittivity):
        sys.exit("no toxe or epsrox in the model")
    return float(permittivity.group(1)) * EPSILON_0 / float(thickness.group(1)) * 1e3, float(thickness.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spice", required=True, help="the kit's cell netlists")
    parser.add_argument("--model", required=True, help="the kit's nfet_01v8 typical model card")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    components, die = def_components(args.def_file)
    macros = {name.split(".")[0]: (x, x + sizes[master][0]) for name, master, x, y, orient in components
              if master.startswith("sky130_sram")}
    for needed in ("u_map_lo", "u_queue0", "u_queue2"):
        if needed not in macros:
            sys.exit(f"no macro {needed} in the DEF")
    # regions by x, west to east, as in the floorplan
    bounds = [("APB channel", macros["u_map_lo"][0]), ("map column", macros["u_map_lo"][1]),
              ("column channel", macros["u_queue0"][0]), ("queue column A", macros["u_queue0"][1]),
              ("bay", macros["u_queue2"][0]), ("queue column B", macros["u_queue2"][1]),
              ("east channel", die[2] + 1)]

    def region(x, width):
        centre = x + width / 2
        for name, east in bounds:
            if centre < east:
                return name
        return bounds[-1][0]

    decap = {}
    fill = {}
    masters = {}
    for name, master, x, y, orient in components:
        if master not in sizes:
            sys.exit(f"no LEF size for {master}")
        width, height = sizes[master]
        where = region(x, width)
        if name.startswith("decap_"):
            if "__decap_" not in master:
                sys.exit(f"{name} is a {master}")
            decap[where] = decap.get(where, 0.0) + width * height
            masters[master] = masters.get(master, 0) + 1
        elif "__fill_" in master:
            fill[where] = fill.get(where, 0.0) + width * height

    if not masters:
        sys.exit("no decap_ cells in the DEF")
    gates = gate_areas(args.spice, masters)
    cox, thickness = oxide_capacitance(args.model)
    capacitance = sum(count * gates[master] * cox for master, count in masters.items())

    total_decap = sum(decap.values())
    total_fill = sum(fill.values())
    print(f"decaps: {sum(masters.values())} cells, {total_decap:.0f} um2, "
          f"{100 * total_decap / (total_decap + total_fill):.1f}% of the free sites")
    for master in sorted(masters, key=lambda name: sizes[name][0]):
        print(f"  {master:28s} {masters[master]:7d}  gate area {gates[master]:.3f} um2")
    print(f"{'region':16s} {'decap_um2':>10s} {'fill_um2':>10s} {'decap_share':>12s}")
    for name, _ in bounds:
        if name in decap or name in fill:
            share = 100 * decap.get(name, 0.0) / (decap.get(name, 0.0) + fill.get(name, 0.0))
            print(f"{name:16s} {decap.get(name, 0.0):10.0f} {fill.get(name, 0.0):10.0f} {share:11.1f}%")
    print(f"capacitance (estimate): {capacitance / 1e6:.2f} nF between VPWR and VGND, "
          f"from the gate area at {cox:.2f} fF/um2 (toxe {thickness * 1e9:.3f} nm)")


if __name__ == "__main__":
    main()
