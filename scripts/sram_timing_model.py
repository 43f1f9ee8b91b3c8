#!/usr/bin/env python3
"""Write the SRAM timing model: a run-time copy of a kit SRAM Liberty with the slow-corner allowance.

The kit gives the SRAMs a typical view only, so every figure on their paths is an estimate. The
specification's budget table (Budgets, SRAM paths) times them at every corner with this allowance:

  setup  read delay (cell_rise and cell_fall of the clock-to-dout arcs) and input setup at three times
         their typical figures, since the kit's logic cells slow by 1.8 to 2.4 times from tt to ss;
  hold   input hold 0.1 ns longer than the typical figure;
  hold   read data taken as changing from the rising edge of the macro's clock with no minimum delay:
         a rising_edge arc of 0 ns is added beside each falling_edge arc, because the kit's simulation
         model holds dout only for an arbitrary time after that edge while its Liberty has falling-edge
         arcs alone. Static timing then checks every capture register clocked later than its macro.

The output is written for the sign-off ([[macro]] lib). With --drop-pin-limits, the 0.04 ns
max_transition of the address and mask pins, which no cell of the kit can drive, is also dropped; that
copy is the layout flow's, whose SDC holds those pins to its own limit.

The script stops with an error on anything it does not recognise, so that a kit view of another form
never yields a silent partial model.

usage: sram_timing_model.py KIT_LIB OUT_LIB [--drop-pin-limits]
"""
import re
import sys

READ_FACTOR = 3.0
SETUP_FACTOR = 3.0
HOLD_ADDER_NS = 0.1

TIMING_TYPE = re.compile(r"timing_type\s*:\s*\"?(\w+)\"?\s*;")
VALUES = re.compile(r"values\s*\((.*?)\)\s*;", re.S)
TABLE = re.compile(r"(\w+)\s*\(\s*(\w*)\s*\)\s*\{")
PIN_LIMIT = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*$")


def fail(message):
    sys.stderr.write("sram_timing_model: %s\n" % message)
    sys.exit(1)


def block_end(text, start):
    """Index just past the brace that closes the block whose opening brace is at or after start."""
    depth = 0
    index = text.index("{", start)
    while index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    fail("unbalanced braces after offset %d" % start)


def map_tables(block, names, function):
    """Apply function to every number of the values() of the named tables in a timing block."""
    out = []
    position = 0
    changed = 0
    for match in TABLE.finditer(block):
        if match.group(1) not in names:
            continue
        end = block_end(block, match.start())
        body = block[match.start():end]
        values = VALUES.search(body)
        if values is None:
            fail("table %s without values" % match.group(1))

        def number(found):
            return "%.4f" % function(float(found.group(0)))

        new_values = re.sub(r"-?\d+(\.\d+)?([eE][-+]?\d+)?", number, values.group(1))
        body = body[:values.start(1)] + new_values + body[values.end(1):]
        out.append(block[position:match.start()])
        out.append(body)
        position = end
        changed += 1
    out.append(block[position:])
    return "".join(out), changed


def transform(text):
    counts = {"falling_edge": 0, "rising_edge_added": 0, "setup_rising": 0, "hold_rising": 0}
    out = []
    position = 0
    lines_start = re.compile(r"(?m)^[ \t]*timing\s*\(\s*\)\s*\{")
    for match in lines_start.finditer(text):
        if match.start() < position:
            fail("nested timing group at offset %d" % match.start())
        end = block_end(text, match.start())
        block = text[match.start():end]
        found = TIMING_TYPE.search(block)
        if found is None:
            fail("timing group without timing_type at offset %d" % match.start())
        kind = found.group(1)
        out.append(text[position:match.start()])
        if kind == "falling_edge":
            slow, changed = map_tables(block, {"cell_rise", "cell_fall"}, lambda v: v * READ_FACTOR)
            if changed != 2:
                fail("falling_edge arc with %d delay tables at offset %d" % (changed, match.start()))
            early, changed = map_tables(block, {"cell_rise", "cell_fall"}, lambda v: 0.0)
            early = TIMING_TYPE.sub("timing_type : rising_edge;", early, count=1)
            indent = re.match(r"[ \t]*", block).group(0)
            out.append(slow)
            out.append("\n%s/* model: read data may change from the rising edge, no minimum delay */\n"
                       % indent)
            out.append(early)
            counts["falling_edge"] += 1
            counts["rising_edge_added"] += 1
        elif kind == "setup_rising":
            def setup(value):
                if value < 0:
                    fail("negative typical setup %.4f: three times it would be optimistic" % value)
                return value * SETUP_FACTOR
            block, changed = map_tables(block, {"rise_constraint", "fall_constraint"}, setup)
            if changed != 2:
                fail("setup arc with %d constraint tables at offset %d" % (changed, match.start()))
            out.append(block)
            counts["setup_rising"] += 1
        elif kind == "hold_rising":
            block, changed = map_tables(block, {"rise_constraint", "fall_constraint"},
                                        lambda v: v + HOLD_ADDER_NS)
            if changed != 2:
                fail("hold arc with %d constraint tables at offset %d" % (changed, match.start()))
            out.append(block)
            counts["hold_rising"] += 1
        elif kind in ("min_pulse_width", "minimum_period"):
            out.append(block)
        else:
            fail("timing_type %s is not part of the model" % kind)
        position = end
    out.append(text[position:])
    for kind, count in counts.items():
        if count == 0:
            fail("no %s arc found" % kind)
    return "".join(out), counts


def main():
    args = [a for a in sys.argv[1:] if not a.startswith("--")]
    flags = [a for a in sys.argv[1:] if a.startswith("--")]
    if len(args) != 2 or any(f != "--drop-pin-limits" for f in flags):
        fail("usage: sram_timing_model.py KIT_LIB OUT_LIB [--drop-pin-limits]")
    source, target = args
    with open(source) as handle:
        text = handle.read()
    text, counts = transform(text)
    if "--drop-pin-limits" in flags:
        lines = text.split("\n")
        kept = [line for line in lines if not PIN_LIMIT.match(line)]
        if len(kept) == len(lines):
            fail("no 0.04 ns pin limit found to drop")
        text = "\n".join(kept)
    header = ("/* Generated by scripts/sram_timing_model.py from the kit's typical view; do not edit.\n"
              "   SRAM timing model of the specification (Budgets, SRAM paths): read delay and input setup\n"
              "   x%.0f, input hold +%.1f ns, read data from the rising edge with no minimum delay.\n"
              "   arcs: %s */\n" % (READ_FACTOR, HOLD_ADDER_NS,
                                   ", ".join("%s %d" % item for item in counts.items())))
    with open(target, "w") as handle:
        handle.write(header + text)


if __name__ == "__main__":
    main()
