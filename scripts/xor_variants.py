#!/usr/bin/env python3
# ==============================================================================
# xor_variants.py           Altered copies of a GDS for the layer XOR
# ==============================================================================

import os
import sys

import klayout.db as kdb

if len(sys.argv) != 3:
    print("usage: xor_variants.py LAYOUT.gds FOLDER")
    sys.exit(2)
source, folder = sys.argv[1:]
project = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
if os.path.commonpath([project, os.path.abspath(folder)]) == project:
    print(f"xor_variants: {folder} lies in the repository, give a scratch folder")
    sys.exit(2)
os.makedirs(folder, exist_ok=True)


def load():
    layout = kdb.Layout()
    layout.read(source)
    return layout, layout.top_cell()


def write(layout, name, change):
    path = os.path.join(folder, name)
    layout.write(path)
    print(f"xor_variants: {path}: {change}")


# The first logic cell of the top cell, skipping fill, taps, decaps and diodes
def logic_instance(top):
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("sky130_fd_sc_hd__") and not any(
                kind in name for kind in ("fill", "tap", "decap", "diode")):
            return instance
    raise SystemExit("xor_variants: no standard cell in the top cell")


def microns(layout, point):
    return f"({point.x * layout.dbu:.3f} {point.y * layout.dbu:.3f}) um"


# ------------------------------------------------------------------------------
# Cell moved
# ------------------------------------------------------------------------------

# One site east
layout, top = load()
instance = logic_instance(top)
was = instance.trans.disp
instance.transform(kdb.Trans(int(round(0.46 / layout.dbu)), 0))
write(layout, "moved.gds", f"{instance.cell.name} moved from {microns(layout, was)} to "
      f"{microns(layout, instance.trans.disp)}")

# ------------------------------------------------------------------------------
# li1 shape changed
# ------------------------------------------------------------------------------

# The instance gets a copy of its cell with the largest li1 shape pulled in
# by 10 nm on every side, so that exactly one placement changes
layout, top = load()
li1 = layout.layer(67, 20)
instance = logic_instance(top)
master = instance.cell
copy = layout.cell(layout.add_cell(f"{master.name}_li1"))
copy.copy_tree(master)
largest = max(copy.shapes(li1).each(), key=lambda shape: shape.polygon.area())
largest.polygon = largest.polygon.sized(-10)
instance.cell_index = copy.cell_index()
write(layout, "li1.gds", f"li1 shape of {master.name} at {microns(layout, instance.trans.disp)} "
      f"shrunk by 10 nm, {largest.polygon.bbox()} in the cell")

# ------------------------------------------------------------------------------
# met1 shape changed
# ------------------------------------------------------------------------------

# A routing shape of the top cell, widened by 70 nm on each side
layout, top = load()
met1 = layout.layer(68, 20)
shape = next(one for one in top.shapes(met1).each() if one.is_box() or one.is_path() or one.is_polygon())
before = shape.bbox()
shape.polygon = shape.polygon.sized(70)
write(layout, "met1.gds", f"met1 shape at {microns(layout, before.p1)} widened by 70 nm")

# ------------------------------------------------------------------------------
# Unlisted layer
# ------------------------------------------------------------------------------

# 66/99 shares the poly number but is no layer of the kit
layout, top = load()
corner = top.bbox().p1
top.shapes(layout.layer(66, 99)).insert(kdb.Box(corner.x, corner.y, corner.x + 170, corner.y + 170))
write(layout, "unlisted.gds", "one 0.17 um square on 66/99")

# ------------------------------------------------------------------------------
# li1 missing
# ------------------------------------------------------------------------------

layout, top = load()
layout.delete_layer(layout.find_layer(kdb.LayerInfo(67, 20)))
write(layout, "no_li1.gds", "li1.drawing 67/20 removed")

# ------------------------------------------------------------------------------
# Truncated file
# ------------------------------------------------------------------------------

with open(source, "rb") as stream:
    data = stream.read()
path = os.path.join(folder, "truncated.gds")
with open(path, "wb") as stream:
    stream.write(data[: len(data) // 2])
print(f"xor_variants: {path}: first {len(data) // 2} of {len(data)} bytes")
