#!/usr/bin/env python3
"""Copy of a flat Verilog netlist with one gate of a kind swapped for another, or with the buffer that drives an
output port made an inverter, as a bad input."""

import argparse
import re
import sys
from collections import defaultdict

# sky130hd output pins
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "SUM", "COUT"}

LIBRARY_CELL = re.compile(r"^sky130_fd_sc_hd__\w+$")
STORAGE = re.compile(r"^sky130_fd_sc_hd__(\w*df\w*|dlx\w*|dlr\w*|\w*dlclkp)_\d+$")

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()]*?)\s*\)")
ESCAPED_OR_PLAIN = re.compile(r"\\\S+\s|[^\s,]+")

# A gate whose change reaches a macro through more cells than this is passed over.
LIMIT = 200


def net_names(text):
    """The nets of a connection, one or several in braces."""
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    names = []
    for item in ESCAPED_OR_PLAIN.findall(text):
        item = item.strip()
        if item and not re.fullmatch(r"\d+'[bhd][0-9a-fA-FxXzZ]+", item):
            names.append(item[1:] if item.startswith("\\") else item)
    return names


def read_netlist(text):
    """Return the instances as a list of (cell, name, start, {pin: [nets]}) and the loads of each net."""
    instances = []
    loads = defaultdict(list)
    start = 0
    for statement in text.split(";"):
        match = STATEMENT.match(statement)
        if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
            cell, name = match.group(1), match.group(2).strip().lstrip("\\")
            pins = {pin: net_names(nets) for pin, nets in CONNECTION.findall(match.group(3))}
            index = len(instances)
            instances.append((cell, name, start + match.start(1), pins))
            for pin, nets in pins.items():
                if not (LIBRARY_CELL.match(cell) and pin in OUTPUT_PINS):
                    for net in nets:
                        loads[net].append((index, pin))
        start += len(statement) + 1
    return instances, loads


def macro_pins(index, instances, loads):
    """Macro pins that a gate reaches through logic alone, or None where it reaches storage first."""
    reached = set()
    seen = {index}
    queue = [index]
    while queue:
        cell, _, _, pins = instances[queue.pop()]
        outputs = [net for pin, nets in pins.items() if pin in OUTPUT_PINS for net in nets]
        for net in outputs:
            for load, pin in loads.get(net, []):
                load_cell, load_name = instances[load][0], instances[load][1]
                if not LIBRARY_CELL.match(load_cell):
                    reached.add(f"{load_name}.{pin}")
                elif STORAGE.match(load_cell):
                    return None
                elif load not in seen:
                    seen.add(load)
                    queue.append(load)
        if len(seen) > LIMIT:
            return None
    return reached


# buffers and the inverter of the same drive that replaces each, output X becoming Y
INVERTERS = {"buf": "inv", "clkbuf": "clkinv"}
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf)_(\d+)$")


def invert_port(text, instances, port, copy):
    """Copy with the buffer that drives PORT swapped for an inverter, so the port always carries the complement."""
    for cell, name, start, pins in instances:
        if pins.get("X") != [port]:
            continue
        match = BUFFER.match(cell)
        if not match:
            print(f"{port} is driven by {name}, a {cell}, which is no buffer")
            return 1
        inverter = f"sky130_fd_sc_hd__{INVERTERS[match.group(1)]}_{match.group(2)}"
        end = text.index(";", start)
        statement = text[start:end]
        changed = re.sub(r"\.X\(", ".Y(", inverter + statement[len(cell):], count=1)
        with open(copy, "w") as out:
            out.write(text[:start] + changed + text[end:])
        print(f"changed {name} from {cell} to {inverter}; it drives {port}")
        return 0
    print(f"no buffer drives {port}")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--cell", help="kind of gate to change, such as sky130_fd_sc_hd__nand2_1")
    parser.add_argument("--to", help="kind that it becomes, with the same pins")
    parser.add_argument("--invert-port", metavar="PORT",
                        help="make the buffer that drives this output port an inverter of the same drive")
    args = parser.parse_args()
    if bool(args.invert_port) == bool(args.cell and args.to):
        parser.error("give either --cell and --to, or --invert-port")

    with open(args.netlist) as source:
        text = source.read()
    instances, loads = read_netlist(text)

    if args.invert_port:
        return invert_port(text, instances, args.invert_port, args.copy)

    # The first gate whose change shows at macro pins in the same cycle, with no register between, so that
    # the changed value meets a compare point while every register keeps its partner.
    for index, (cell, name, start, _) in enumerate(instances):
        if cell != args.cell:
            continue
        reached = macro_pins(index, instances, loads)
        if reached:
            with open(args.copy, "w") as out:
                out.write(text[:start] + args.to + text[start + len(cell):])
            print(f"changed {name} from {cell} to {args.to}; it reaches {', '.join(sorted(reached)[:4])}"
                  + (f" and {len(reached) - 4} more" if len(reached) > 4 else ""))
            return 0
    print(f"no {args.cell} in {args.netlist} reaches a macro without passing a register")
    return 1


if __name__ == "__main__":
    sys.exit(main())
