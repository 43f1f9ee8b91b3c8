#!/usr/bin/env python3
"""Scan chain lengths of a flat Verilog netlist, traced from each scan_out back to its scan_in."""

import argparse
import re
import sys

CHAINS = 9

# sky130hd output pins
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "SUM", "COUT"}

# cells that a chain may pass
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*|bufbuf)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s\w*df\w*_\d+$")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    """Return the instances as {name: (cell, {pin: net})} and the driver of each net."""
    with open(path) as source:
        text = source.read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    drivers = {}
    for statement in text.split(";"):
        match = ASSIGN.match(statement)
        if match:
            drivers[net_name(match.group(1))] = ("assign", net_name(match.group(2)))
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        cell, name = match.group(1), net_name(match.group(2))
        pins = {}
        for pin, net in CONNECTION.findall(match.group(3)):
            if net and not net.lstrip().startswith("{"):
                pins[pin] = net_name(net)
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = ("cell", name, pin)
    return instances, drivers


def trace(chain, instances, drivers):
    """Follow SCD from scan_out[chain] back to scan_in[chain]; return the flops in shift order."""
    start = f"scan_in[{chain}]"
    net = f"scan_out[{chain}]"
    flops = []
    inverted = False
    seen = set()
    while net != start:
        if net in seen:
            raise ValueError(f"chain {chain} loops at {net}")
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            raise ValueError(f"chain {chain} is cut: nothing drives {net}")
        if driver[0] == "assign":
            net = driver[1]
            continue
        name = driver[1]
        cell, pins = instances[name]
        if SCAN_FLOP.match(cell) and driver[2] in ("Q", "Q_N"):
            flops.append(name)
            inverted ^= driver[2] == "Q_N"
            net = pins.get("SCD")
        elif BUFFER.match(cell):
            net = pins.get("A")
        elif INVERTER.match(cell):
            inverted = not inverted
            net = pins.get("A")
        else:
            raise ValueError(f"chain {chain} is cut: {net} comes from {name} ({cell})")
        if net is None:
            raise ValueError(f"chain {chain} is cut at {name}: input not connected")
        if re.fullmatch(r"scan_in\[\d+\]", net) and net != start:
            raise ValueError(f"chain {chain} starts at {net}")
    flops.reverse()
    return flops, inverted


def cut_chain(netlist, copy, chain, instances, drivers):
    """Write a copy of the netlist with the SCD pin of the middle flop of one chain tied low."""
    flops, _ = trace(chain, instances, drivers)
    victim = flops[len(flops) // 2]
    with open(netlist) as source:
        text = source.read()
    escaped = re.escape("\\" + victim + " ") if re.search(r"[^\w]", victim) else re.escape(victim) + r"\s"
    match = re.search(escaped + r"\s*\(", text)
    if not match:
        raise ValueError(f"instance {victim} not found in {netlist}")
    end = text.index(";", match.end())
    body = re.sub(r"\.SCD\((\\\S+\s|[^()]*?)\)", ".SCD(1'b0)", text[match.end():end], count=1)
    with open(copy, "w") as out:
        out.write(text[:match.end()] + body + text[end:])
    return victim, len(flops) // 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lengths", help="file of 'chain flops inverted' lines for the testbench")
    parser.add_argument("--cut", type=int, metavar="CHAIN", help="tie one SCD of this chain low in a copy")
    parser.add_argument("--copy", help="netlist copy for --cut")
    args = parser.parse_args()

    instances, drivers = read_netlist(args.netlist)

    if args.cut is not None:
        victim, position = cut_chain(args.netlist, args.copy, args.cut, instances, drivers)
        print(f"chain {args.cut}: SCD of flop {position} ({victim}) tied low in {args.copy}")
        return 0

    lines = []
    status = 0
    chained = set()
    for chain in range(CHAINS):
        try:
            flops, inverted = trace(chain, instances, drivers)
        except ValueError as error:
            print(f"FAIL {error}")
            status = 1
            continue
        print(f"chain {chain}: {len(flops)} flops, {flops[0]} to {flops[-1]}" if flops else f"chain {chain}: 0 flops")
        lines.append(f"{chain} {len(flops)} {int(inverted)}\n")
        chained.update(flops)

    # Every scan flop must sit on a chain, or the shift never reaches it.
    loose = sorted(name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell) and name not in chained)
    if loose:
        print(f"FAIL {len(loose)} scan flops on no chain, such as {loose[0]}")
        status = 1
    print(f"{len(chained)} scan flops on {CHAINS} chains")
    if args.lengths:
        with open(args.lengths, "w") as out:
            out.writelines(lines)
    return status


if __name__ == "__main__":
    sys.exit(main())
