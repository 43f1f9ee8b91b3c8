"""Compare the layers below mcon of two GDS files of one block, as a metal-only ECO must leave them."""

import argparse
import collections
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError:
    import pya as db

ROUTING_LAYERS = ("mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5")
ROUTING_PURPOSES = ("drawing", "pin", "label")
CUT_LAYERS = ("mcon", "via", "via2", "via3", "via4")
WORD_MASK = (1 << 64) - 1


class CompareError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="GDS before the change")
    parser.add_argument("revised", help="GDS after the change")
    parser.add_argument("--top", help="top cell, by default the single top cell of the start GDS")
    parser.add_argument("--layer-map", help="the kit's KLayout layer properties (sky130A.lyp), found under "
                        "$PDK_ROOT when not given")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--examples", type=int, default=5, help="boxes or instances shown per difference")
    return parser.parse_args()


# layer map
# The kit's layer properties name every layer/datatype pair as "layer.purpose - L/D" (prBoundary.boundary -
# 235/4) or, for a few, as "name - L/D" without a purpose. A pair is a routing pair when its layer is
# mcon, a metal or a via and its purpose is drawing, pin or label.
def read_layer_map(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"cannot read the layer map {path}: {error}")
    names = {}
    for properties in root.iter("properties"):
        source = properties.findtext("source")
        name = properties.findtext("name")
        if source is None or name is None:
            continue
        try:
            layer, datatype = source.strip().split("@")[0].split("/")
            key = (int(layer), int(datatype))
        except ValueError:
            raise CompareError(f"layer map {path}: cannot parse source '{source.strip()}'")
        label = name.strip().split(" - ")[0]
        if key in names and names[key] != label:
            raise CompareError(f"layer map {path}: {key[0]}/{key[1]} is both {names[key]} and {label}")
        names[key] = label
    if not names:
        raise CompareError(f"layer map {path}: no layer/datatype pair found")
    return names


def routing_pairs(names):
    pairs = {}
    for key, label in names.items():
        layer, _, purpose = label.partition(".")
        if layer in ROUTING_LAYERS and purpose in ROUTING_PURPOSES:
            pairs[key] = label
    found = {label.partition(".")[0] for label in pairs.values() if label.endswith(".drawing")}
    missing = [layer for layer in ROUTING_LAYERS if layer not in found]
    if missing:
        raise CompareError(f"the layer map has no drawing datatype for {', '.join(missing)}")
    return pairs


def read_layout(path, role):
    if not os.path.isfile(path):
        raise CompareError(f"{role} GDS {path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read the {role} GDS {path}: {error}")
    return layout


def find_top(layout, name, role):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise CompareError(f"the {role} GDS has no cell {name}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CompareError(f"the {role} GDS has {len(tops)} top cells, give one with --top")
    return tops[0]


def layer_keys(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


# flat counts
# Shapes are counted through the hierarchy, each cell's shapes times the cell's placements below the top,
# because the deep regions split large polygons and count the parts.
def placements(layout, top):
    multiplicity = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        count = multiplicity.get(index, 0)
        if count == 0:
            continue
        for instance in layout.cell(index).each_inst():
            multiplicity[instance.cell_index] += count * instance.size()
    return multiplicity


def flat_polygon_count(layout, multiplicity, layer_index):
    if layer_index is None:
        return 0
    total = 0
    for index, count in multiplicity.items():
        shapes = layout.cell(index).shapes(layer_index)
        if shapes.is_empty():
            continue
        polygons = shapes.size() - sum(1 for _ in shapes.each(db.Shapes.STexts))
        total += count * polygons
    return total


# texts
# Texts carry no mask data and deep regions drop them, so each compared layer's texts are flattened and
# summed as a multiset digest of string and position, one per 100 um tile. Only the tiles whose digests
# differ are read again to list the texts that differ.
TEXT_TILE = 100.0


def text_digests(top, layer_index, tile):
    digests = collections.defaultdict(lambda: [0, 0])
    if layer_index is None:
        return digests
    iterator = top.begin_shapes_rec(layer_index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        entry = digests[(text.x // tile, text.y // tile)]
        entry[0] += 1
        entry[1] = (entry[1] + hash((text.string, text.x, text.y))) & WORD_MASK
        iterator.next()
    return digests


def texts_in_tile(top, layer_index, tile, column, row):
    texts = collections.Counter()
    if layer_index is None:
        return texts
    box = db.Box(column * tile, row * tile, (column + 1) * tile, (row + 1) * tile)
    iterator = top.begin_shapes_rec_touching(layer_index, box)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        if text.x // tile == column and text.y // tile == row:
            texts[(text.string, text.x, text.y)] += 1
        iterator.next()
    return texts


# via cells
# The router's vias come in as cells of their own placed in the top cell. A cell with no children, whose
# shapes are all on routing pairs or li1, and which has a cut, is a via; every other cell placed in the top
# (standard cells, fill and tie cells, macros) is listed with its placement.
def via_cells(layout, top, routing, names):
    keys = {index: (layout.get_info(index).layer, layout.get_info(index).datatype)
            for index in layout.layer_indexes()}
    allowed = set(routing) | {key for key, label in names.items() if label == "li1.drawing"}
    cuts = {key for key, label in routing.items() if label.partition(".")[0] in CUT_LAYERS
            and label.endswith(".drawing")}
    vias = set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.child_cells() > 0:
            continue
        used = {keys[layer] for layer in keys if not cell.shapes(layer).is_empty()}
        if used and used <= allowed and used & cuts:
            vias.add(index)
    return vias


def placed_cells(layout, top, vias):
    placed = collections.Counter()
    via_count = 0
    for instance in top.each_inst():
        if instance.cell_index in vias:
            via_count += instance.size()
            continue
        name = layout.cell(instance.cell_index).name
        for trans in instance.cell_inst.each_cplx_trans():
            placed[(name, trans.disp.x, trans.disp.y, round(trans.angle) % 360, trans.is_mirror(),
                    round(trans.mag, 6))] += 1
    return placed, via_count


def describe_placement(key, dbu):
    name, x, y, angle, mirror, magnification = key
    orientation = ("m" if mirror else "r") + str(angle)
    scale = "" if magnification == 1 else f" x{magnification:g}"
    return f"{name} at ({x * dbu:.3f}, {y * dbu:.3f}) {orientation}{scale}"


def describe_box(box, dbu):
    return f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}; {box.right * dbu:.3f}, {box.top * dbu:.3f})"


# examples
# Polygons of the XOR are told apart by the flat shapes of each file under them, which is far cheaper
# than two more boolean operations on the whole layer. Up to the limit is shown for each side.
def difference_examples(difference, start_top, start_index, revised_top, revised_index, limit):
    examples = []
    shown = collections.Counter()
    for scanned, polygon in enumerate(difference.each()):
        if scanned == 50 * limit or len(examples) == 3 * limit:
            break
        piece = db.Region(polygon)
        sides = []
        for side, top, index in (("start", start_top, start_index), ("revised", revised_top, revised_index)):
            if index is not None:
                local = db.Region(top.begin_shapes_rec_touching(index, polygon.bbox()))
                if not (piece & local).is_empty():
                    sides.append(side)
        side = {("start",): "only in start", ("revised",): "only in revised"}.get(
            tuple(sides), "partly in each" if sides else "in neither")
        if shown[side] < limit:
            shown[side] += 1
            examples.append((side, polygon.bbox()))
    return examples


def compare(arguments):
    started = time.time()
    layer_map = arguments.layer_map
    if not layer_map:
        pdk_root = os.environ.get("PDK_ROOT")
        if not pdk_root:
            raise CompareError("PDK_ROOT is not set and no --layer-map was given")
        layer_map = os.path.join(pdk_root, "sky130A", "libs.tech", "klayout", "tech", "sky130A.lyp")
    names = read_layer_map(layer_map)
    routing = routing_pairs(names)

    print(f"layer map: {layer_map}, {len(names)} layer/datatype pairs")
    print("left out, as routing layers with their pin and label datatypes:")
    ordered = sorted(routing.items())
    for offset in range(0, len(ordered), 6):
        print("   " + ", ".join(f"{label} {key[0]}/{key[1]}" for key, label in ordered[offset:offset + 6]))
    print("compared: every other layer/datatype pair in either file, li1 and its datatypes included")
    print("   boundary and marker layers (prBoundary, areaid, the macros' mask add and drop layers) as drawn layers")
    print("   layers that the map does not name as drawn layers, marked 'not in map'")
    print("   texts by string and position after flattening; texts on the routing layers are left out")
    print("   the cells placed in the top cell by name, position and orientation, leaving out the router's via cells")

    start = read_layout(arguments.start, "start")
    revised = read_layout(arguments.revised, "revised")
    if abs(start.dbu - revised.dbu) > 1e-12:
        raise CompareError(f"database units differ: {start.dbu} and {revised.dbu} um")
    dbu = start.dbu
    start_top = find_top(start, arguments.top, "start")
    revised_top = find_top(revised, start_top.name, "revised")
    print(f"start:   {arguments.start}")
    print(f"revised: {arguments.revised}")
    print(f"top cell: {start_top.name}, read in {time.time() - started:.0f} s")
    print()

    start_layers = layer_keys(start)
    revised_layers = layer_keys(revised)
    compared = sorted(key for key in set(start_layers) | set(revised_layers) if key not in routing)
    start_multiplicity = placements(start, start_top)
    revised_multiplicity = placements(revised, revised_top)

    store = db.DeepShapeStore()
    store.threads = arguments.threads
    failed_layers = []
    details = []
    print(f"{'layer':<8} {'name':<22} {'shapes start':>15} {'revised':>10} {'texts start':>12} "
          f"{'revised':>10} {'xor um2':>12} {'s':>4}  result")
    for key in compared:
        layer_started = time.time()
        label = names.get(key, "not in map")
        start_index = start_layers.get(key)
        revised_index = revised_layers.get(key)
        start_count = flat_polygon_count(start, start_multiplicity, start_index)
        revised_count = flat_polygon_count(revised, revised_multiplicity, revised_index)
        start_region = db.Region(start_top.begin_shapes_rec(start_index), store) if start_index is not None \
            else db.Region()
        revised_region = db.Region(revised_top.begin_shapes_rec(revised_index), store) \
            if revised_index is not None else db.Region()
        difference = start_region ^ revised_region
        xor_area = difference.area() * dbu * dbu
        tile = round(TEXT_TILE / dbu)
        start_digests = text_digests(start_top, start_index, tile)
        revised_digests = text_digests(revised_top, revised_index, tile)
        start_texts = sum(entry[0] for entry in start_digests.values())
        revised_texts = sum(entry[0] for entry in revised_digests.values())
        text_tiles = sorted(tile_key for tile_key in set(start_digests) | set(revised_digests)
                            if start_digests.get(tile_key) != revised_digests.get(tile_key))

        reasons = []
        if not difference.is_empty():
            reasons.append("geometry")
            for side, box in difference_examples(difference, start_top, start_index, revised_top, revised_index,
                                                 arguments.examples):
                details.append(f"{key[0]}/{key[1]} {label}: {side} {describe_box(box, dbu)}")
        if text_tiles:
            reasons.append("texts")
            shown = {"start": 0, "revised": 0}
            for column, row in text_tiles:
                start_list = texts_in_tile(start_top, start_index, tile, column, row)
                revised_list = texts_in_tile(revised_top, revised_index, tile, column, row)
                for side, texts in (("start", start_list - revised_list), ("revised", revised_list - start_list)):
                    for string, x, y in sorted(texts)[:arguments.examples - shown[side]]:
                        details.append(f"{key[0]}/{key[1]} {label}: text only in {side} '{string}' at "
                                       f"({x * dbu:.3f}, {y * dbu:.3f})")
                        shown[side] += 1
                if min(shown.values()) >= arguments.examples:
                    break
        if reasons:
            result = "DIFFERS (" + ", ".join(reasons) + ")"
            failed_layers.append(f"{key[0]}/{key[1]}")
        elif start_count != revised_count:
            result = "same, shape count differs"
        else:
            result = "same"
        print(f"{key[0]:>3}/{key[1]:<4} {label:<22} {start_count:>15} {revised_count:>10} {start_texts:>12} "
              f"{revised_texts:>10} {xor_area:>12.4f} {time.time() - layer_started:>4.0f}  {result}", flush=True)
    print()

    start_vias = via_cells(start, start_top, routing, names)
    revised_vias = via_cells(revised, revised_top, routing, names)
    start_placed, start_via_count = placed_cells(start, start_top, start_vias)
    revised_placed, revised_via_count = placed_cells(revised, revised_top, revised_vias)
    removed = start_placed - revised_placed
    added = revised_placed - start_placed
    placement_differences = sum(removed.values()) + sum(added.values())
    print(f"cells placed in {start_top.name}: {sum(start_placed.values())} in start, "
          f"{sum(revised_placed.values())} in revised (via cells left out: {start_via_count} and "
          f"{revised_via_count}), {sum(removed.values())} only in start, {sum(added.values())} only in revised")
    for side, placed in (("start", removed), ("revised", added)):
        for key in sorted(placed)[:arguments.examples]:
            details.append(f"placement only in {side}: {describe_placement(key, dbu)}")

    if details:
        print()
        print("differences (examples, um):")
        for line in details:
            print(f"   {line}")
    print()
    print(f"compared {len(compared)} layer/datatype pairs in {time.time() - started:.0f} s")
    if failed_layers or placement_differences:
        parts = []
        if failed_layers:
            parts.append(f"{len(failed_layers)} layers differ ({', '.join(failed_layers)})")
        if placement_differences == 1:
            parts.append("1 cell placement differs")
        elif placement_differences:
            parts.append(f"{placement_differences} cell placements differ")
        print("FAIL: " + " and ".join(parts))
        return 1
    print("PASS: no layer below mcon differs and the placed cells are the same")
    return 0


def main():
    arguments = parse_arguments()
    try:
        status = compare(arguments)
    except CompareError as error:
        print(f"FAIL: {error}")
        return 2
    except Exception as error:
        print(f"FAIL: comparison stopped: {type(error).__name__}: {error}")
        return 2
    sys.stdout.flush()
    return status


if __name__ == "__main__":
    sys.exit(main())
