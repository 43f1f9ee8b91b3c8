#!/usr/bin/env python3
"""Break the sign-off's power/instances.tsv down by group and by unit of the design.

The final netlist is flat: registers, clock gates, macros and a few tie cells keep hierarchical names, and every
other cell has a generated one. A named cell takes its unit from its name. Any other cell takes the unit of the
registers that it reaches through the netlist, backward through drivers and forward through loads, each walk
stopping at the first register, clock gate, macro or port. If they all belong to one unit the cell goes there; if to
several, to the unit with the most of them (ties split evenly; --even splits evenly among all); if to none, the cell
is unassigned. The walks are made once for all cells, as sets of registers carried through the logic. A clock tree
cell goes to the unit of the clock pins it drives if they are all of one unit, and to the shared clock tree if not.
"""

import argparse
import json
import re
import sys
from collections import defaultdict

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "SUM", "COUT", "dout0", "dout1"}
CLOCK_PINS = {"CLK", "clk0", "clk1"}
HD = "sky130_fd_sc_hd__"
PHYSICAL = re.compile(HD + r"(decap|fill|tapvpwrvgnd|diode)_\d+$")
REGISTER = re.compile(HD + r"(s?e?dfx|s?dfr|s?dfs|s?dfb|dfrb|dlx|dlr|edf)\w*$")
CLOCK_GATE = re.compile(HD + r"s?dlclkp_\d+$")
BUFFER = re.compile(HD + r"(clk)?(buf|inv|dlybuf\w*|bufinv)_\d+$")
ENABLE = re.compile(r"\$_S?DFFS?R?C?E_")  # the synthesis' name of a register with a load enable
KINDS = [("hold delay cells", r"hold\d+$"), ("repair buffers", r"(rebuffer|load_slew|max_cap|input|output|antbuf|"
         r"split|wire)\d+$"), ("scan-enable tree", r"scan_enable_"), ("spares used by the ECO", r"spare_")]
GROUPS = ["clock network", "registers", "combinational", "macros", "other"]
# the lines of each group in a fixed order, so that a line keeps its number from one run to the next; the clock
# tree of each clock port comes first in its group
LINES = {"clock network": ["clock tree below clock gates", "clock gates", "macro clock buffers",
                           "clock tree dummy loads"],
         "registers": ["registers with a load enable", "registers without a load enable"],
         "combinational": ["logic", "repair buffers", "hold delay cells", "scan-enable tree", "tie cells",
                           "spares used by the ECO"],
         "macros": ["macros (Liberty)", "macros (power.macro_mw allowance)"],
         "other": ["other: unused spares", "other: decap", "other: fill", "other: tapvpwrvgnd", "other: diode"]}

INST = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*", re.S)
PIN = re.compile(r"\s*\.(\w+)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)\s*(?:,|$)", re.S)
DECL = re.compile(r"\s*(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+|[\w$]+)\s*", re.S)
ASSIGN = re.compile(r"\s*assign\s+(\\\S+ ?|[\w$]+(?:\[\d+\])?)\s*=\s*(\\\S+ ?|[\w$]+(?:\[\d+\])?)\s*", re.S)


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def name(text):
    text = text.strip()
    return text[1:].replace(" [", "[") if text.startswith("\\") else text


def read_netlist(path):
    """Cells as {instance: (cell, {pin: [nets]})}, and the set of port nets."""
    with open(path) as source:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", source.read(), flags=re.S)
    if text.count("endmodule") != 1:
        fail(f"{path}: not one flat module")
    start, end = text.find(");", text.find("module ")), text.rfind("endmodule")
    cells, ports, alias = {}, set(), {}
    for statement in text[start + 2:end].split(";")[:-1]:
        match = DECL.fullmatch(statement)
        if match:
            kind, high, low, base = match.groups()
            if kind != "wire" and high:
                low, high = sorted((int(low), int(high)))
                ports.update(f"{name(base)}[{i}]" for i in range(low, high + 1))
            elif kind != "wire":
                ports.add(name(base))
            continue
        match = ASSIGN.fullmatch(statement)
        if match:
            alias[name(match.group(1))] = name(match.group(2))
            continue
        match = INST.fullmatch(statement)
        if not match:
            fail(f"{path}: cannot parse {' '.join(statement.split())[:120]!r}")
        cell, instance, body = match.groups()
        pins, position = {}, 0
        for pin in PIN.finditer(body):
            if pin.start() != position:
                break
            position, value = pin.end(), pin.group(2)
            nets = value[1:-1].split(",") if value.startswith("{") else [value]
            pins[pin.group(1)] = [name(net) for net in nets if net.strip()]
        if body[position:].strip():
            fail(f"{path}: cannot parse the pins of {instance}: {body[position:position + 80]!r}")
        if name(instance) in cells:
            fail(f"{path}: instance {name(instance)} twice")
        cells[name(instance)] = (cell, pins)
    if not cells:
        fail(f"{path}: no instance")
    return cells, {alias.get(port, port) for port in ports}


def read_tsv(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{path}: unknown header {header}, expected {HEADER}")
        for number, text in enumerate(table, 2):
            fields = text.rstrip("\n").split("\t")
            try:
                if len(fields) != len(HEADER):
                    raise ValueError(f"{len(fields)} fields, expected {len(HEADER)}")
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError as error:
                fail(f"{path}:{number}: cannot parse the line ({error}): {text.strip()[:100]!r}")
            if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
                fail(f"{path}:{number}: internal, switching and leakage do not add up to total_w")
            if fields[0] in rows:
                fail(f"{path}:{number}: instance {fields[0]} twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        fail(f"{path}: no instance")
    return rows


def read_activity(path):
    """Toggle rate (transitions per second) and share of time high, per pin, from the sign-off's activity.tcl."""
    activity = {}
    with open(path) as source:
        for text in source:
            match = re.fullmatch(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}', text.strip())
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path}: no activity")
    return activity


def unit_of(instance, depth):
    """The first levels of a hierarchical name, without the cell's own name; None for a generated name."""
    parts = re.findall(r"(?:[^.\[]|\[[^\]]*\])+", instance)
    return ".".join(parts[:min(depth, len(parts) - 1)]) or None


def classify(cell, instance, unused):
    if cell.startswith("sky130_sram_"):
        return "macros", "macros (Liberty)"
    if not cell.startswith(HD):
        fail(f"unknown cell type {cell} of {instance}")
    if PHYSICAL.match(cell):
        return "other", "other: " + PHYSICAL.match(cell).group(1)
    if CLOCK_GATE.match(cell):
        return "clock network", "clock gates"
    if REGISTER.match(cell):
        return "registers", f"registers with{'' if ENABLE.search(instance) else 'out'} a load enable"
    if instance in unused:
        return "other", "other: unused spares"
    if cell == HD + "conb_1":
        return "combinational", "tie cells"
    return "combinational", next((kind for kind, pattern in KINDS if re.match(pattern, instance)), "logic")


def reach(logic, ends, nexts):
    """The endpoints reached from each logic cell, as a bit set, by a depth-first walk that stops at endpoints and
    goes from a cell to nexts(cell); a loop in the logic is walked once. Returns the sets and the number of loops."""
    found, active, loops = {}, set(), 0
    for start in sorted(logic):
        stack = [(start, False)]
        while stack:
            here, done = stack.pop()
            if done:
                mask = 0
                for other in nexts(here):
                    mask |= (1 << ends[other]) if other in ends else found.get(other, 0)
                found[here] = mask
                active.discard(here)
            elif here not in found and here not in active:
                active.add(here)
                stack.append((here, True))
                for other in nexts(here):
                    if other in logic and other not in found:
                        loops += other in active
                        stack.append((other, False))
    return found, loops


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("tsv", help="the sign-off's power/instances.tsv")
    parser.add_argument("netlist", help="the final Verilog netlist (6_final.v)")
    parser.add_argument("--report", help="the sign-off's report.json, whose power figures the sums must match")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="CELL=MW",
                        help="the limits' power.macro_mw, added to each instance of CELL as the sign-off does")
    parser.add_argument("--activity", help="the sign-off's activity/activity.tcl, for toggle rates and enables")
    parser.add_argument("--depth", type=int, default=1, help="levels of the hierarchical name in a unit (1)")
    parser.add_argument("--even", action="store_true", help="split a cell evenly among all the units it reaches")
    parser.add_argument("--top", type=int, default=20, help="largest contributors to list (20)")
    parser.add_argument("--out", help="also write the table to this file")
    parser.add_argument("--cells", help="write each instance's group, line, unit and power to this tsv")
    args = parser.parse_args()
    try:
        rows, (cells, ports) = read_tsv(args.tsv), read_netlist(args.netlist)
        activity = read_activity(args.activity) if args.activity else {}
        report = json.load(open(args.report))["figures"] if args.report else None
    except (OSError, UnicodeDecodeError, json.JSONDecodeError, KeyError) as error:
        fail(f"cannot read {error}")
    allowance = {}
    for item in args.macro_mw:
        try:
            allowance[item.split("=")[0]] = float(item.split("=")[1]) * 1e-3
        except (IndexError, ValueError):
            fail(f"--macro-mw {item}: not CELL=MW")

    # the two views must hold the same instances, physical-only cells aside
    extra = [i for i in rows if i not in cells]
    missing = [i for i in cells if i not in rows and not PHYSICAL.match(cells[i][0])]
    for label, names in (("in the tsv but not in the netlist", extra), ("in the netlist but not in the tsv", missing)):
        if names:
            fail(f"{len(names)} instances {label}, such as {', '.join(names[:3])}")
    for instance, (cell, *_) in rows.items():
        if cells[instance][0] != cell:
            fail(f"{instance} is {cell} in the tsv and {cells[instance][0]} in the netlist")

    # connectivity and groups
    driver, loads = {}, defaultdict(list)
    for instance, (cell, pins) in cells.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUTS:
                    if net in driver:
                        fail(f"net {net} has two drivers, {driver[net][0]} and {instance}")
                    driver[net] = (instance, pin)
                elif not PHYSICAL.match(cell):
                    loads[net].append((instance, pin))
    outputs = {i: [n for p, ns in pins.items() if p in OUTPUTS for n in ns] for i, (c, pins) in cells.items()}
    inputs = {i: [n for p, ns in pins.items() if p not in OUTPUTS for n in ns] for i, (c, pins) in cells.items()}
    fanout = {i: [load for n in outputs[i] for load in loads[n]] for i in cells}
    undriven = sorted(n for n in loads if n not in driver and n not in ports)
    if undriven:
        fail(f"{len(undriven)} nets with loads and neither a driver nor a port, such as {', '.join(undriven[:3])}")
    unused, more = set(), {None}  # spares whose outputs reach nothing but other unused spares
    while more:
        more = {i for i in cells if i.startswith("spare_") and i not in unused
                and all(l in unused for l, p in fanout[i])}
        unused |= more
    group, line = {}, {}
    for instance, (cell, pins) in cells.items():
        group[instance], line[instance] = classify(cell, instance, unused)

    # the clock tree: buffers and inverters reached backward from clock pins whose loads are all clock pins, other
    # such cells or dummy loads (a buffer with nothing on its output)
    clock, work = set(), [n for i in cells for p, ns in cells[i][1].items() if p in CLOCK_PINS for n in ns]
    while work:
        source = driver.get(work.pop(), (None,))[0]
        if source is not None and source not in clock and BUFFER.match(cells[source][0]):
            clock.add(source)
            work.extend(inputs[source])
    dummy = {i for i in cells if BUFFER.match(cells[i][0]) and not fanout[i]}
    while True:
        keep = clock | dummy
        wrong = {c for c in clock if any(p not in CLOCK_PINS and l not in keep for l, p in fanout[c])}
        if not wrong:
            break
        clock -= wrong
    dummy = {l for c in clock for l, p in fanout[c] if l in dummy}
    root = {}  # the clock that feeds a clock net: a port, or "clock gates"

    def root_of(net):
        chain = []
        while net not in root:
            source = driver.get(net, (None,))[0]
            if source in clock:
                chain.append(net)
                net = inputs[source][0]
            else:
                root[net] = "clock gates" if source and line[source] == "clock gates" else net
        for link in chain:
            root[link] = root[net]
        return root[net]
    for source in clock | dummy:
        group[source] = "clock network"
        if source in dummy:
            line[source] = "clock tree dummy loads"
        elif all(cells[l][0].startswith("sky130_sram_") for l, p in fanout[source]):
            line[source] = "macro clock buffers"
        else:
            line[source] = ("clock tree below clock gates" if root_of(inputs[source][0]) == "clock gates"
                            else f"clock tree of {root_of(inputs[source][0])}")
    clock |= dummy

    # endpoints of the walk, numbered unit by unit so that a unit's endpoints are one range of bits
    named = {i: unit_of(i, args.depth) for i in cells}
    ends = sorted((i for i in cells if group[i] in ("registers", "macros") or line[i] == "clock gates"),
                  key=lambda i: (named[i] or "", i))
    for instance in ends:
        if named[instance] is None:
            fail(f"{instance} ({cells[instance][0]}) has no hierarchical name to give its unit")
    bit = {instance: index for index, instance in enumerate(ends)}
    ranges = {}
    for index, instance in enumerate(ends):
        ranges[named[instance]] = (ranges.get(named[instance], (index,))[0], index + 1)
    logic = {i for i in cells if group[i] == "combinational" and named[i] is None}

    backward, loops = reach(logic, bit, lambda c: [driver[n][0] for n in inputs[c] if n in driver])
    forward, _ = reach(logic, bit, lambda c: [l for l, p in fanout[c]])
    share, how, several = {}, {}, "split among several" if args.even else "majority of several"
    for instance in cells:
        if named[instance] is not None:
            share[instance], how[instance] = {named[instance]: 1.0}, "by name"
        elif instance in logic:
            mask = backward[instance] | forward[instance]
            counts = {u: ((mask >> lo) & ((1 << (hi - lo)) - 1)).bit_count() for u, (lo, hi) in ranges.items()}
            counts = {u: c for u, c in counts.items() if c}
            best = list(counts) if args.even else [u for u, c in counts.items() if c == max(counts.values())]
            share[instance] = {u: 1.0 / len(best) for u in best} or {"unassigned": 1.0}
            how[instance] = "one unit" if len(counts) == 1 else several if counts else "unassigned"
        elif instance not in clock:
            share[instance], how[instance] = {"(physical, unused spares)": 1.0}, "no unit"
    sinks = {}

    def sink_units(instance):
        if instance not in sinks:
            sinks[instance] = set()
            for l, p in fanout[instance]:
                sinks[instance] |= sink_units(l) if l in clock else {named[l] or "?"}
        return sinks[instance]
    for instance in clock:
        units = sink_units(instance)
        one = len(units) == 1 and "?" not in units
        share[instance] = {min(units) if one else "clock tree shared by units": 1.0}
        how[instance] = "clock tree of one unit" if one else "shared clock tree"

    # sums: each line is [cells, internal, switching, leakage, total] in W
    by_line, by_how = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0]), defaultdict(lambda: [0, 0.0])
    by_unit, regs, power = defaultdict(lambda: defaultdict(float)), defaultdict(lambda: [0, 0, 0, 0.0, 0.0, []]), {}
    by_unit["unassigned"]["other"] += 0.0  # printed even when nothing is unassigned
    by_how["unassigned"][1] += 0.0
    for instance, (cell, internal, switching, leakage, total) in rows.items():
        power[instance] = total + allowance.get(cell, 0.0)
        for k, value in enumerate((1, internal, switching, leakage, total)):
            by_line[(group[instance], line[instance])][k] += value
        if cell in allowance:
            by_line[("macros", "macros (power.macro_mw allowance)")][4] += allowance[cell]
        for unit, fraction in share[instance].items():
            by_unit[unit][group[instance]] += fraction * power[instance]
        by_how[how[instance]][0] += 1
        by_how[how[instance]][1] += power[instance]
        if group[instance] == "registers":  # [count, with enable, behind a gate, mW, ungated enable mW, duties]
            entry, gated = regs[named[instance]], root_of(cells[instance][1]["CLK"][0]) == "clock gates"
            entry[0] += 1
            entry[1] += bool(ENABLE.search(instance))
            entry[2] += gated
            entry[3] += total
            entry[4] += total if ENABLE.search(instance) and not gated else 0.0
            if f"{instance}.DE" in activity:
                entry[5].append(activity[f"{instance}.DE"][1])
    columns = [sum(row[k] for row in rows.values()) for k in range(1, 5)]
    grand = columns[3] + sum(allowance.get(cell, 0.0) for cell, *_ in rows.values())
    if max(abs(sum(e[4] for e in by_line.values()) - grand), abs(sum(power.values()) - grand)) > 1e-9:
        fail(f"the groups add up to {sum(e[4] for e in by_line.values()) * 1e3:.4f} mW and the tsv's total_w "
             f"with the allowance to {grand * 1e3:.4f} mW")
    if report:
        for figure, value in zip(("internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw"),
                                 columns[:3] + [grand]):
            if not isinstance(report.get(figure), (int, float)) or abs(report[figure] - value * 1e3) > 0.005:
                fail(f"{figure}: the tsv sums to {value * 1e3:.3f} mW and the report has {report.get(figure)}"
                     + ("" if allowance or figure != "power_mw" else " (is a --macro-mw missing?)"))

    # the tables
    def row(label, *values, width=44):
        *numbers, total = values
        return (f"{label:{width}} " + " ".join(f"{v:>7}" if isinstance(v, int) else f"{round(v * 1e3, 3) + 0:9.3f}"
                                               for v in numbers) + f" {round(total * 1e3, 3) + 0:9.3f} "
                f"{round(100 * total / grand, 2) + 0:6.2f}")
    rule = "split evenly among them" if args.even else "the unit with the most registers reached, ties split evenly"
    out = [f"Power by group and unit, from {args.tsv} and {args.netlist}",
           f"{len(rows)} instances; units: the first {args.depth} level(s) of the hierarchical names of "
           f"{len(ends)} registers, clock gates and macros.",
           "An unnamed cell takes the unit of the registers in its fan-in and fan-out cones, walks stopping at "
           "registers,", f"clock gates, macros and ports; with several units, {rule}.",
           "A clock tree cell takes the unit of its clock sinks if they are all of one unit, else the shared clock "
           "tree.",
           f"Total {grand * 1e3:.3f} mW" + (" with the macros' power.macro_mw" if allowance else "")
           + (f"; the report's power_mw is {report['power_mw']:.3f} mW" if report else "")
           + (f"; {loops} loops in the logic, each walked once" if loops else ""), "",
           f"{'':4} {'group and line':44} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} "
           f"{'total mW':>9} {'%':>6}"]
    number = 0
    for name_ in GROUPS:
        keys = sorted(k for k in by_line if k[0] == name_ and k[1] not in LINES[name_])  # clock tree of each port
        keys += [(name_, text) for text in LINES[name_]]  # every other line, empty or not
        number += 1
        out.append(f"B{number:<3} " + row(name_, *[sum(by_line[k][j] for k in keys) for j in range(5)]))
        for k in keys:
            number += 1
            out.append(f"B{number:<3}   " + row(k[1], *by_line[k], width=42))
    if report:
        out.append("     the report's groups (mW): " + ", ".join(f"{f.split('_')[0]} {report[f]:.3f}" for f in (
            "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")))
    total_of = {u: sum(by_unit[u].values()) for u in by_unit}
    units = sorted(by_unit, key=lambda u: (-total_of[u], u))
    out += ["", f"{'':4} {'unit':28} {'clock':>9} {'registers':>9} {'comb':>9} {'macros':>9} {'total mW':>9} {'%':>6}"]
    for number, unit in enumerate(units, 1):
        out.append(f"U{number:<3} " + row(unit, *[by_unit[unit][k] for k in GROUPS[:4]], total_of[unit], width=28))
    families = defaultdict(lambda: [0, 0.0])
    for unit in by_unit:
        family = families[re.sub(r"(\d+|_lo|_hi)$", "*", unit.split(".")[0])]
        family[0] += 1
        family[1] += total_of[unit]
    out += ["", f"{'':4} {'units of one kind':28} {'units':>7} {'total mW':>9} {'%':>6}"]
    for number, (family, (count, total)) in enumerate(
            sorted(((f, v) for f, v in families.items() if v[0] > 1), key=lambda f: (-f[1][1], f[0])), 1):
        out.append(f"F{number:<3} " + row(family, count, total, width=28))
    out += ["", f"{'':4} {'how the unit was found':28} {'cells':>7} {'total mW':>9} {'%':>6}"]
    for number, (kind, (count, total)) in enumerate(sorted(by_how.items(), key=lambda h: (-h[1][1], h[0])), 1):
        out.append(f"A{number:<3} " + row(kind, count, total, width=28))
    out += ["", f"{'':4} {'registers of the unit':28} {'regs':>7} {'enable':>7} {'gated':>7} {'reg mW':>9} "
            f"{'ungated enable mW':>17} {'DE high':>8}"]
    for number, unit in enumerate(sorted(regs, key=lambda u: (-regs[u][3], u)), 1):
        count, enable, gated, total, candidate, duties = regs[unit]
        duty = f"{100 * sum(duties) / len(duties):7.1f}%" if duties else f"{'-':>8}"
        out.append(f"R{number:<3} {unit:28} {count:7} {enable:7} {gated:7} {total * 1e3:9.3f} {candidate * 1e3:17.3f} "
                   f"{duty}")
    top = sorted(power, key=lambda i: (-power[i], i))[:args.top]
    kind = {i: cells[i][0].replace(HD, "").replace("sky130_", "") for i in top}
    wide = [max([len(t) for t in texts] + [5]) for texts in (top, kind.values(), ["/".join(share[i]) for i in top])]
    out += ["", f"{'':4} {'instance':{wide[0]}} {'cell':{wide[1]}} {'group':13} {'unit':{wide[2]}} {'mW':>7}"
            + ("  toggle rate" if activity else "")]
    for number, instance in enumerate(top, 1):
        pins = CLOCK_PINS if group[instance] == "macros" else OUTPUTS
        rate = max((activity.get(f"{instance}.{p}", (-1,))[0] for p in cells[instance][1] if p in pins), default=-1)
        out.append(f"T{number:<3} {instance:{wide[0]}} {kind[instance]:{wide[1]}} {group[instance]:13} "
                   f"{'/'.join(share[instance]):{wide[2]}} {power[instance] * 1e3:7.3f}"
                   + (f"  {rate / 1e6:7.2f} M/s" if rate >= 0 else ""))
    if activity:
        out += ["     toggle rate: transitions per second at the cell's output, or at a macro's clock pins",
                "     DE high: mean share of time with the load enable high, over the unit's registers with a DE pin"]
    text = "\n".join(out) + "\n"
    sys.stdout.write(text)
    if args.cells:
        with open(args.cells, "w") as file:
            file.write("instance\tcell\tgroup\tline\tunit\thow\tmw\n")
            for instance in rows:
                units_ = ",".join(f"{u}:{f:.3g}" if f < 1 else u for u, f in share[instance].items())
                file.write(f"{instance}\t{cells[instance][0]}\t{group[instance]}\t{line[instance]}\t{units_}\t"
                           f"{how[instance]}\t{power[instance] * 1e3:.6g}\n")
    if args.out:
        with open(args.out, "w") as file:
            file.write(text)


if __name__ == "__main__":
    main()
