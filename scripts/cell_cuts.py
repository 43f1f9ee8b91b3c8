#!/usr/bin/env python3
"""Copy of the kit's cell LEF with an obstruction for each contact cut of the cell layouts that it leaves out."""

import argparse
import re
import sys
from collections import Counter

try:
    import klayout.db as db
except ImportError:
    import pya as db

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="the kit's cell LEF")
parser.add_argument("--gds", required=True, help="the kit's cell layouts")
parser.add_argument("--tech-lef", required=True, help="technology LEF, for the cut layers")
parser.add_argument("--tech", required=True, help="KLayout technology (.lyt), for the GDS layer numbers")
parser.add_argument("--out", help="run-time LEF to write")
parser.add_argument("--def", dest="def_files", action="append", default=[], help="DEF whose components are in use")
parser.add_argument("--verilog", action="append", default=[], help="netlist whose cells are in use")
parser.add_argument("--cell", action="append", default=[], help="a cell in use")
parser.add_argument("--all", action="store_true", help="every cell of the LEF that the GDS has")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"cell_cuts: {message}")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(str(error))


def nm(value):
    return round(float(value) * 1000)


def microns(box):
    return " ".join(f"{value / 1000:.6f}" for value in (box.left, box.bottom, box.right, box.top))


# cut layers
# Every cut layer of the technology LEF takes vias of the router (L1M1 up to M4M5). The routing layers on
# either side name the pin that a cut belongs to.
layers = re.findall(r"^LAYER (\S+)\s+TYPE (\S+) ;", read(arguments.tech_lef), re.M)
cut_layers = {}
for index, (name, kind) in enumerate(layers):
    if kind == "CUT" and 0 < index < len(layers) - 1:
        cut_layers[name] = (layers[index - 1][0], layers[index + 1][0])
if not cut_layers:
    fail(f"no cut layer in {arguments.tech_lef}")
gds_numbers = dict(re.findall(r"'(\w+)\.drawing : (\d+/\d+)'", read(arguments.tech)))
missing = [name for name in cut_layers if name not in gds_numbers]
if missing:
    fail(f"no GDS number for {', '.join(missing)} in {arguments.tech}")

# kit LEF
# shapes of a macro by (layer, pin), the pin None for OBS
lef_lines = read(arguments.lef).splitlines()
macros = {}
macro = pin = layer = None
for line in lef_lines:
    words = line.split("#", 1)[0].replace(";", " ").split()
    if not words:
        continue
    if words[0] == "MACRO":
        macro = macros[words[1]] = {"origin": (0, 0), "shapes": {}}
        pin = layer = None
    elif macro is None:
        continue
    elif words[0] == "ORIGIN":
        macro["origin"] = (nm(words[1]), nm(words[2]))
    elif words[0] == "FOREIGN" and len(words) > 2 and any(nm(value) for value in words[2:4]):
        fail(f"{line.strip()}: an offset layout is not handled")
    elif words[0] == "SIZE":
        macro["size"] = (nm(words[1]), nm(words[3]))
    elif words[0] == "PIN":
        pin = words[1]
    elif words[0] == "OBS":
        pin = layer = None
    elif words[0] == "LAYER":
        layer = words[1]
    elif words[0] == "RECT":
        values = [nm(value) for value in words[1:] if value != "MASK"][-4:]
        macro["shapes"].setdefault((layer, pin), db.Region()).insert(db.Box(*values))
    elif words[0] == "POLYGON" and layer in cut_layers:
        fail(f"{line.strip()} in {macro} is not handled")
if not macros:
    fail(f"no MACRO in {arguments.lef}")

layout = db.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    fail(str(error))
if layout.cells() == 0:
    fail(f"no cell in {arguments.gds}")
if abs(layout.dbu - 0.001) > 1e-9:
    fail(f"{arguments.gds} has a database unit of {layout.dbu} um, not 1 nm")

# cells in use
# A master of a DEF or netlist is a kit cell when it has the prefix of a macro of the LEF
# (sky130_fd_sc_hd__); SRAMs and modules are left out. A name given with --cell is taken as it is.
prefixes = {name.split("__")[0] + "__" for name in macros if "__" in name}
used = set()
for path in arguments.def_files:
    section = re.search(r"^COMPONENTS \d+ ;$(.*?)^END COMPONENTS$", read(path), re.M | re.S)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    used.update(re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M))
for path in arguments.verilog:
    used.update(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", read(path), re.M))
cells = {name for name in used if any(name.startswith(prefix) for prefix in prefixes)} | set(arguments.cell)
if arguments.all:
    without_layout = sorted(name for name in macros if layout.cell(name) is None)
    if without_layout:
        print(f"left out, no layout: {' '.join(without_layout)}")
    cells.update(name for name in macros if layout.cell(name) is not None)
if not cells:
    fail("no kit cell in use: give --def, --verilog, --cell or --all")
missing = sorted(name for name in cells if name not in macros or layout.cell(name) is None)
if missing:
    for name in missing:
        print(f"cell_cuts: {name} is missing from the {'GDS' if name in macros else 'LEF'}", file=sys.stderr)
    fail(f"{len(missing)} of {len(cells)} cells in use have no LEF or no layout")

# undeclared cuts
# The LEF and the GDS share one frame when the cell's area (areaid.standardc 81/4, else the 236/0
# boundary, which is one row high in the double-height cells) is the LEF's SIZE box at its ORIGIN.
added = {}
totals = Counter()
for name in sorted(cells):
    macro = macros[name]
    cell = layout.cell(name)
    area = db.Region()
    for number in ("81/4", "236/0"):
        index = layout.find_layer(*map(int, number.split("/")))
        if index is not None and area.is_empty():
            area = db.Region(cell.begin_shapes_rec(index))
    (x, y), (width, height) = macro["origin"], macro["size"]
    frame = db.Box(-x, -y, width - x, height - y)
    if area.is_empty() or area.bbox() != frame:
        fail(f"{name}: layout area {microns(area.bbox())} is not the LEF's {microns(frame)}")

    for cut_layer, neighbours in cut_layers.items():
        index = layout.find_layer(*map(int, gds_numbers[cut_layer].split("/")))
        if index is None:
            continue
        declared = db.Region()
        for (layer, pin), region in macro["shapes"].items():
            if layer == cut_layer:
                declared += region
        for shape in cell.begin_shapes_rec(index):
            polygon = shape.shape().polygon.transformed(shape.trans())
            if not polygon.is_box():
                fail(f"{name}: {cut_layer} shape {polygon} is not a rectangle")
            cut = polygon.bbox()
            if (db.Region(cut) - declared).is_empty():
                continue
            pins = sorted({pin for (layer, pin), region in macro["shapes"].items()
                           if pin and layer in neighbours and (db.Region(cut) - region).is_empty()})
            added.setdefault(name, []).append((cut_layer, cut, "/".join(pins) or "-"))
            totals[cut_layer] += 1

for name, cuts in added.items():
    print(f"{name}: {len(cuts)}")
    for cut_layer, cut, pins in cuts:
        print(f"    {cut_layer:5} {microns(cut)}  {pins}")
layer_counts = ", ".join(f"{layer} {count}" for layer, count in sorted(totals.items())) or "none"
print(f"cells {len(cells)}, with undeclared cuts {len(added)}, cuts added {sum(totals.values())} ({layer_counts})")

# run-time LEF
# The cuts go in as OBS, not as PORT shapes. An obstruction belongs to no net, so the router keeps each via of
# its own at cut spacing from it. A port shape would be a place to connect to, and some of the cuts sit on
# nets inside the cell.
if arguments.out:
    lines = []
    macro = None
    in_obs = False
    for line in lef_lines:
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif macro in added and words == ["OBS"]:
            in_obs = True
        elif macro in added and (in_obs and words == ["END"] or words == ["END", macro]):
            block = ["    # contact cuts of the layout that the kit's LEF leaves out"]
            cuts = added.pop(macro)
            for cut_layer in sorted({cut_layer for cut_layer, _, _ in cuts}):
                block.append(f"    LAYER {cut_layer} ;")
                block += [f"      RECT {microns(cut)} ;" for layer, cut, _ in cuts if layer == cut_layer]
            lines += block if in_obs else ["  OBS"] + block + ["  END"]
            in_obs = False
        lines.append(line)
    if added:
        fail(f"found no place for the cuts of {', '.join(added)}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
