# ==========================================================================
# gds_xor.py
# Layer by layer XOR of two layouts
# ==========================================================================

# Run as: $PYTHON_EXE scripts/gds_xor.py A.gds B.gds REPORT [--top NAME]
#         [--expect-diff]
# Exit 0 when every layer is equal, 1 when any differs, 2 on a bad input.
# With --expect-diff the codes for equal and differing are swapped.

import argparse
import os
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("first")
parser.add_argument("second")
parser.add_argument("report")
parser.add_argument("--top")
parser.add_argument("--expect-diff", action="store_true")
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()


def fail(text):
    print(f"gds_xor: {text}", file=sys.stderr)
    sys.exit(2)


# --------------------------------------------------------------------------
# Layouts
# --------------------------------------------------------------------------

start = time.time()
layouts = []
tops = []
for path in (args.first, args.second):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            fail(f"{path} has no cell {args.top}")
    else:
        names = [cell.name for cell in layout.top_cells()]
        if len(names) != 1:
            fail(f"{path} has {len(names)} top cells ({' '.join(names)}), give --top")
        top = layout.top_cell()
    layouts.append(layout)
    tops.append(top)

if tops[0].name != tops[1].name:
    fail(f"top cells differ: {tops[0].name} and {tops[1].name}")
if layouts[0].dbu != layouts[1].dbu:
    fail(f"database units differ: {layouts[0].dbu} and {layouts[1].dbu}")

# --------------------------------------------------------------------------
# XOR
# --------------------------------------------------------------------------

# Deep mode keeps the cell hierarchy, so cells placed alike in both layouts
# cancel without being flattened.
store = db.DeepShapeStore()
store.threads = args.threads

layers = set()
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.add((info.layer, info.datatype))

if not layers:
    fail("no layers in either layout")

# Polygons only, so labels are not compared
rows = []
changed = db.Box()
for layer, datatype in sorted(layers):
    regions = []
    for layout, top in zip(layouts, tops):
        index = layout.find_layer(layer, datatype)
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(top.begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    count = difference.count()
    area = difference.area() * layouts[0].dbu ** 2
    box = difference.bbox()
    changed += box
    rows.append((f"{layer}/{datatype}", count, area, box))

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------


def microns(box):
    if box.empty():
        return "-"
    box = box.to_dtype(layouts[0].dbu)
    return f"({box.left:.3f} {box.bottom:.3f}) ({box.right:.3f} {box.top:.3f})"


differing = [row for row in rows if row[1] > 0]
lines = [
    f"A:        {args.first}",
    f"B:        {args.second}",
    f"Top cell: {tops[0].name}",
    "",
    f"{'Layer':<10} {'Shapes':>10} {'Area (um2)':>14}  Bounding box (um)",
]
for name, count, area, box in rows:
    lines.append(f"{name:<10} {count:>10} {area:>14.6f}  {microns(box)}")
lines += [
    "",
    f"Changed region: {microns(changed)}",
    f"{len(differing)} of {len(rows)} layers differ, {time.time() - start:.1f} s",
]
text = "\n".join(lines) + "\n"
with open(args.report, "w") as report:
    report.write(text)
print(text, end="")

if args.expect_diff:
    sys.exit(0 if differing else 1)
sys.exit(1 if differing else 0)
