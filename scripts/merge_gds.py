"""GDS of the routed block: the DEF streamed with the kit's cell and SRAM layouts."""

import argparse
import sys

try:
    import klayout.db as db
except ImportError:
    import pya as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) of the platform")
parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and macros")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# reader settings
# The technology names its LEFs relative to the DEF's folder, so they are given here in full. A LEF that
# fails to resolve costs every via of the DEF, with a warning only. Every macro is taken from the GDS
# files, since the SRAM LEFs have no FOREIGN line and would otherwise be drawn from their abstracts.
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = arguments.lef
lefdef.macro_layout_files = arguments.gds
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"merge_gds: no cell {arguments.top} in {arguments.def_file}")

# missing layouts
# Every cell below the top must come from a GDS; an empty or ghost cell means a name that none of them has.
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or (cell.is_empty() and not cell.name.startswith("sky130_fd_sc_hd__fill")):
        missing.append(cell.name)
if missing:
    sys.exit(f"merge_gds: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

# vias
# Routed vias come in as cells of their own; none would mean the technology LEF was not read.
via_layers = [layout.find_layer(number, 44) for number in (67, 68, 69, 70, 71)]
via_shapes = 0
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name.startswith("sky130_"):
        continue
    for layer in via_layers:
        if layer is not None:
            via_shapes += cell.shapes(layer).size()
if via_shapes == 0:
    sys.exit("merge_gds: the DEF's vias have no shapes")

# pin shapes
# The block's pins are drawn on datatype 16 only; a copy on 20 lets the chip's wires end on real metal.
copied = 0
for number in (67, 68, 69, 70, 71, 72):
    pin_layer = layout.find_layer(number, 16)
    if pin_layer is None:
        continue
    metal_layer = layout.layer(number, 20)
    shapes = top.shapes(pin_layer)
    top.shapes(metal_layer).insert(shapes)
    copied += shapes.size()

layout.write(arguments.out)
print(f"merge_gds: {arguments.out}, {len(list(top.called_cells()))} cells below {arguments.top}, "
      f"{via_shapes} via shapes in via cells, {copied} pin shapes copied to datatype 20")
