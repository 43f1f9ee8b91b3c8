"""Bad and good inputs for the base-layer comparison, made from a released GDS and run through it."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

try:
    import klayout.db as db
except ImportError:
    import pya as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from compare_base_layers import describe_placement  # noqa: E402

COMPARE_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "compare_base_layers.py")
SITE_WIDTH = 460
ROW_HEIGHT = 2720
SERVICE_CELLS = ("decap", "fill", "tap", "diode", "conb")

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="released GDS that the cases are made from")
parser.add_argument("--out", required=True, help="folder for the cases and their reports")
parser.add_argument("--top", default="lomnica_clu")
parser.add_argument("--jobs", type=int, default=4, help="comparisons run at once")
parser.add_argument("--threads", type=int, default=1, help="threads of each comparison")
arguments = parser.parse_args()


def load():
    layout = db.Layout()
    layout.read(arguments.start)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds_compare_cases: no cell {arguments.top} in {arguments.start}")
    return layout, top


def placement_key(layout, instance):
    trans = instance.cplx_trans
    return (layout.cell(instance.cell_index).name, trans.disp.x, trans.disp.y, round(trans.angle) % 360,
            trans.is_mirror(), round(trans.mag, 6))


def first_logic_instance(layout, top):
    candidates = []
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name.startswith("sky130_fd_sc_hd__") and not any(part in name for part in SERVICE_CELLS):
            candidates.append((instance.trans.disp.y, instance.trans.disp.x, instance))
    if not candidates:
        sys.exit("gds_compare_cases: no standard logic cell in the top cell")
    return min(candidates, key=lambda item: item[:2])[2]


def write(layout, name):
    path = os.path.join(arguments.out, name)
    layout.write(path)
    return path


# cell moved by one site
def make_cell_moved():
    layout, top = load()
    instance = first_logic_instance(layout, top)
    before = placement_key(layout, instance)
    footprint = instance.bbox()
    instance.transform(db.Trans(SITE_WIDTH, 0))
    after = placement_key(layout, instance)
    footprint += instance.bbox()
    return write(layout, "cell_moved.gds"), [before], [after], footprint, layout.dbu


# cell swapped for a copy of itself under another name, so that only the placement list can tell
def make_cell_swapped():
    layout, top = load()
    instance = first_logic_instance(layout, top)
    before = placement_key(layout, instance)
    original = layout.cell(instance.cell_index)
    copy = layout.create_cell(original.name + "_copy")
    copy.copy_tree(original)
    instance.cell_index = copy.cell_index()
    after = placement_key(layout, instance)
    return write(layout, "cell_swapped.gds"), [before], [after], instance.bbox(), layout.dbu


# diode added in a free place
# Every free site of the rows holds a decap or a fill cell, so the diode goes into the first stretch of a
# row, between its first and last cell, that no cell covers. Such stretches lie in the macros' halos. A
# row's orientation is taken from its tap cells.
def make_diode_added():
    layout, top = load()
    diode = layout.cell("sky130_fd_sc_hd__diode_2")
    if diode is None:
        sys.exit("gds_compare_cases: the GDS has no sky130_fd_sc_hd__diode_2")
    outline = layout.layer(81, 4)
    occupied = db.Region()
    rows = {}
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if cell.name.startswith("sky130_fd_sc_hd__tap"):
            rows[instance.trans.disp.y - (ROW_HEIGHT if instance.trans.is_mirror() else 0)] = instance.trans
        if cell.name.startswith("sky130_fd_sc_hd__") or cell.name.startswith("sky130_sram"):
            box = cell.bbox_per_layer(outline)
            occupied.insert((box if not box.empty() else cell.bbox()).transformed(instance.trans))
    occupied.merge()
    die = top.bbox()
    for bottom in sorted(rows):
        row = occupied & db.Region(db.Box(die.left, bottom, die.right, bottom + ROW_HEIGHT))
        free = db.Region(row.bbox()) - row
        for polygon in sorted(free.each(), key=lambda polygon: polygon.bbox().left):
            box = polygon.bbox()
            left = -(-box.left // SITE_WIDTH) * SITE_WIDTH
            if polygon.is_box() and box.height() == ROW_HEIGHT and left + 2 * SITE_WIDTH <= box.right:
                tap = rows[bottom]
                trans = db.Trans(left - tap.disp.x, 0) * tap
                placed = top.insert(db.CellInstArray(diode.cell_index(), trans))
                return (write(layout, "diode_added.gds"), [], [placement_key(layout, placed)], placed.bbox(),
                        layout.dbu)
    sys.exit("gds_compare_cases: no free stretch of two sites in any row")


# met2 wire with a via to met1 at one end, a change that must pass
def make_met2_wire():
    layout, top = load()
    via = layout.cell("VIA_M1M2_PR")
    if via is None:
        sys.exit("gds_compare_cases: the GDS has no VIA_M1M2_PR")
    centre = top.bbox_per_layer(layout.layer(235, 4)).center()
    top.shapes(layout.layer(69, 20)).insert(db.Box(centre.x, centre.y - 70, centre.x + 20000, centre.y + 70))
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(centre.x + 20000, centre.y)))
    return write(layout, "met2_wire.gds")


def make_truncated():
    path = os.path.join(arguments.out, "truncated.gds")
    with open(arguments.start, "rb") as source, open(path, "wb") as target:
        target.write(source.read(os.path.getsize(arguments.start) // 2))
    return path


def run_compare(name, revised):
    report = os.path.join(arguments.out, name + ".rpt")
    started = time.time()
    with open(report, "w") as output:
        status = subprocess.call([sys.executable, COMPARE_SCRIPT, arguments.start, revised,
                                  "--threads", str(arguments.threads)], stdout=output, stderr=subprocess.STDOUT)
    with open(report) as text:
        lines = text.read().splitlines()
    return status, lines, time.time() - started


BOX_LINE = re.compile(r"^\s+\d+/\d+ \S+: (only in start|only in revised|partly in each|in neither) "
                      r"\(([-\d.]+), ([-\d.]+); ([-\d.]+), ([-\d.]+)\)$")
TEXT_LINE = re.compile(r"^\s+\d+/\d+ \S+: text only in (start|revised) '.*' at \(([-\d.]+), ([-\d.]+)\)$")


def outside(lines, footprint, dbu):
    # every difference shown must lie on the changed cell's footprint
    area = footprint.to_dtype(dbu).enlarged(0.001, 0.001)
    stray = []
    for line in lines:
        match = BOX_LINE.match(line)
        if match:
            box = db.DBox(*(float(value) for value in match.group(2, 3, 4, 5)))
            if not area.contains(box.p1) or not area.contains(box.p2):
                stray.append(line.strip())
        match = TEXT_LINE.match(line)
        if match and not area.contains(db.DPoint(float(match.group(2)), float(match.group(3)))):
            stray.append(line.strip())
    return stray


def failed_layers(lines):
    match = re.search(r"(\d+) layers differ \(([^)]*)\)", lines[-1]) if lines else None
    return match.group(2).split(", ") if match else []


def check_fault(lines, status, removed, added, footprint, dbu, layers_expected):
    # layers_expected lists layers that must differ; None means that the geometry must be the same
    if status != 1 or not lines or not lines[-1].startswith("FAIL:"):
        return [f"expected FAIL with exit 1, got exit {status}: {lines[-1] if lines else 'no output'}"]
    problems = []
    for side, keys in (("start", removed), ("revised", added)):
        for key in keys:
            expected = f"placement only in {side}: {describe_placement(key, dbu)}"
            if not any(line.strip() == expected for line in lines):
                problems.append(f"no line '{expected}'")
    shown = sum(1 for line in lines if line.strip().startswith("placement only in"))
    if shown != len(removed) + len(added):
        problems.append(f"{shown} placement differences shown, {len(removed) + len(added)} expected")
    layers = failed_layers(lines)
    if layers_expected is None:
        if layers:
            problems.append(f"layers differ although the geometry is the same: {', '.join(layers)}")
    elif not layers:
        problems.append("no layer differs")
    else:
        problems += [f"layer {layer} not among those that differ" for layer in layers_expected
                     if layer not in layers]
    problems += [f"difference off the changed cell: {line}" for line in outside(lines, footprint, dbu)]
    return problems


def check_pass(lines, status):
    if status == 0 and lines and lines[-1].startswith("PASS:"):
        return []
    return [f"expected PASS with exit 0, got exit {status}: {lines[-1] if lines else 'no output'}"]


def check_unreadable(lines, status):
    if status == 2 and lines and lines[-1].startswith("FAIL: cannot read the revised GDS"):
        return []
    return [f"expected an unreadable file to fail with exit 2, got exit {status}: {lines[-1] if lines else ''}"]


os.makedirs(arguments.out, exist_ok=True)
started = time.time()
moved_path, moved_before, moved_after, moved_footprint, dbu = make_cell_moved()
swapped_path, swapped_before, swapped_after, swapped_footprint, _ = make_cell_swapped()
diode_path, _, diode_after, diode_footprint, _ = make_diode_added()
met2_path = make_met2_wire()
truncated_path = make_truncated()
print(f"cases written to {arguments.out} in {time.time() - started:.0f} s")
print(f"cell_moved: {describe_placement(moved_before[0], dbu)} moved to x {moved_after[0][1] * dbu:.3f}")
print(f"cell_swapped: the same instance placed as {swapped_after[0][0]}")
print(f"diode_added: {describe_placement(diode_after[0], dbu)}")

cases = [
    ("itself", arguments.start, lambda lines, status: check_pass(lines, status)),
    ("met2_wire", met2_path, lambda lines, status: check_pass(lines, status)),
    ("cell_moved", moved_path, lambda lines, status: check_fault(
        lines, status, moved_before, moved_after, moved_footprint, dbu, ["65/20"])),
    ("cell_swapped", swapped_path, lambda lines, status: check_fault(
        lines, status, swapped_before, swapped_after, swapped_footprint, dbu, None)),
    ("diode_added", diode_path, lambda lines, status: check_fault(
        lines, status, [], diode_after, diode_footprint, dbu, ["81/23"])),
    ("truncated", truncated_path, lambda lines, status: check_unreadable(lines, status)),
]

failures = 0
with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
    runs = {name: pool.submit(run_compare, name, path) for name, path, _ in cases}
    for name, _, check in cases:
        status, lines, seconds = runs[name].result()
        problems = check(lines, status)
        verdict = "as expected" if not problems else "NOT as expected"
        print(f"{name}: exit {status}, {seconds:.0f} s, {verdict}: {lines[-1] if lines else 'no output'}")
        for problem in problems:
            print(f"   {problem}")
        failures += bool(problems)

print(f"{len(cases) - failures} passed, {failures} failed")
sys.exit(1 if failures else 0)
