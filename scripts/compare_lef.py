#!/usr/bin/env python3
"""Check that a block's abstract LEF has the size, pins and obstructions of a reference (exit 1 if not)."""

import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

SHOWN = 10


def fail(message):
    print(f"compare_lef: {message}", file=sys.stderr)
    sys.exit(2)


def number(text, path):
    try:
        return Decimal(text).normalize()
    except InvalidOperation:
        fail(f"{path}: '{text}' is not a number")


def shape(words, layer, path):
    """A RECT or POLYGON as (layer, kind, corners); a RECT's corners are put in order."""
    if layer is None:
        fail(f"{path}: {' '.join(words)} comes before any LAYER")
    values = words[1:]
    if values[:1] == ["MASK"]:
        values = values[2:]
    values = [number(value, path) for value in values]
    if words[0] == "RECT":
        if len(values) != 4:
            fail(f"{path}: RECT with {len(values)} numbers")
        x1, y1, x2, y2 = values
        return (layer, "RECT", (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return (layer, "POLYGON", tuple(values))


def read_lines(path):
    """The file's statements, split at semicolons and line ends, as lists of words."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(str(error))
    result = []
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        for part in line.split(";"):
            words = part.split()
            if words:
                result.append(words)
    return result


def read_abstract(path):
    """Size, origin, pins {name: {direction, use, shapes}} and obstruction shapes of the file's one macro."""
    macro = None
    size = origin = None
    pins = {}
    obstructions = Counter()
    pin = None
    in_port = in_obs = False
    layer = None
    for words in read_lines(path):
        key = words[0]
        if key == "MACRO":
            if macro is not None:
                fail(f"{path}: more than one MACRO ({macro}, {words[1]})")
            macro = words[1]
        elif macro is None:
            continue
        elif key == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                fail(f"{path}: cannot read SIZE {' '.join(words[1:])}")
            size = (number(words[1], path), number(words[3], path))
        elif key == "ORIGIN":
            origin = tuple(number(value, path) for value in words[1:3])
        elif key == "PIN":
            pin = words[1]
            if pin in pins:
                fail(f"{path}: pin {pin} appears twice")
            pins[pin] = {"direction": None, "use": None, "shapes": Counter()}
        elif key == "OBS":
            in_obs = True
            layer = None
        elif key == "PORT":
            if pin is None:
                fail(f"{path}: PORT outside a PIN")
            in_port = True
            layer = None
        elif key == "END":
            if in_port:
                in_port = False
            elif in_obs:
                in_obs = False
            elif pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
            elif len(words) > 1 and words[1] == macro:
                break
        elif key == "DIRECTION" and pin is not None and not in_port:
            pins[pin]["direction"] = " ".join(words[1:])
        elif key == "USE" and pin is not None and not in_port:
            pins[pin]["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "VIA" and (in_port or in_obs):
            fail(f"{path}: VIA in a pin or obstruction, which this check does not compare")
        elif key in ("RECT", "POLYGON"):
            if in_port:
                pins[pin]["shapes"][shape(words, layer, path)] += 1
            elif in_obs:
                obstructions[shape(words, layer, path)] += 1
    if macro is None:
        fail(f"{path}: no MACRO")
    if size is None:
        fail(f"{path}: macro {macro} has no SIZE")
    return {"macro": macro, "size": size, "origin": origin, "pins": pins, "obstructions": obstructions}


def show(value):
    if isinstance(value, Decimal):
        return format(value, "f")
    if isinstance(value, tuple) and len(value) == 3 and value[1] in ("RECT", "POLYGON"):
        layer, kind, corners = value
        return f"{layer} {kind} {' '.join(show(corner) for corner in corners)}"
    if isinstance(value, tuple):
        return " x ".join(show(part) for part in value)
    return str(value)


def shape_faults(label, reference, candidate):
    faults = []
    missing = reference - candidate
    extra = candidate - reference
    for item in sorted(missing, key=show)[:SHOWN]:
        faults.append(f"{label}: {show(item)} only in the reference")
    for item in sorted(extra, key=show)[:SHOWN]:
        faults.append(f"{label}: {show(item)} only in the candidate")
    hidden = sum(missing.values()) + sum(extra.values()) - len(faults)
    if hidden > 0:
        faults.append(f"{label}: {hidden} more shapes differ")
    return faults


parser = argparse.ArgumentParser()
parser.add_argument("reference", help="abstract LEF that holds, such as the frozen design's 6_final.lef")
parser.add_argument("candidate", help="abstract LEF to check, such as the ECO's 6_final.lef")
arguments = parser.parse_args()

reference = read_abstract(arguments.reference)
candidate = read_abstract(arguments.candidate)
if not reference["pins"]:
    fail(f"{arguments.reference}: macro {reference['macro']} has no pins")
for name, pin in reference["pins"].items():
    if not pin["shapes"]:
        fail(f"{arguments.reference}: pin {name} has no shapes")

faults = []
for key in ("macro", "size", "origin"):
    if reference[key] != candidate[key]:
        faults.append(f"{key}: {show(reference[key])} in the reference, {show(candidate[key])} in the candidate")

for name in sorted(set(reference["pins"]) - set(candidate["pins"])):
    faults.append(f"pin {name}: only in the reference")
for name in sorted(set(candidate["pins"]) - set(reference["pins"])):
    faults.append(f"pin {name}: only in the candidate")
for name in sorted(set(reference["pins"]) & set(candidate["pins"])):
    old = reference["pins"][name]
    new = candidate["pins"][name]
    for key in ("direction", "use"):
        if old[key] != new[key]:
            faults.append(f"pin {name}: {key} {old[key]} in the reference, {new[key]} in the candidate")
    faults += shape_faults(f"pin {name}", old["shapes"], new["shapes"])

faults += shape_faults("obstruction", reference["obstructions"], candidate["obstructions"])

pin_shapes = sum(sum(pin["shapes"].values()) for pin in reference["pins"].values())
summary = (f"{len(reference['pins'])} pins with {pin_shapes} shapes, "
           f"{sum(reference['obstructions'].values())} obstruction shapes, size {show(reference['size'])}")
if faults:
    for fault in faults:
        print(f"FAIL {fault}")
    count = f"{len(faults)} item" + ("s" if len(faults) > 1 else "")
    print(f"compare_lef: {arguments.candidate} differs from {arguments.reference} in {count} "
          f"(reference: {summary})")
    sys.exit(1)
print(f"compare_lef: {arguments.candidate} matches {arguments.reference}: {summary}")
