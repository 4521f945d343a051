# ==============================================================================
# read_views_gds.py         Read-back of the hand-off GDS
# ==============================================================================

import sys

import pya

# gds, top, sram, width and height come from klayout's -rd options
problems = []

layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
print(f"read_views_gds: {layout.cells()} cells, top cells {' '.join(tops)}")
if tops != [top]:
    problems.append(f"top cells {tops}, not [{top}]")

# A cell that is referenced but never defined reads as a ghost cell, and a
# macro whose GDS was not merged reads as an empty one
ghosts = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.is_ghost_cell()]
print(f"read_views_gds: {len(ghosts)} ghost cells, {len(empty)} empty cells")
if ghosts:
    problems.append(f"ghost cells {' '.join(ghosts[:5])}")
if empty:
    problems.append(f"empty cells {' '.join(empty[:5])}")

if layout.cell(sram) is None:
    problems.append(f"no cell {sram}")

# The layout covers at least the abstract's outline
try:
    outline = (float(width), float(height))
except ValueError:
    outline = None
    problems.append("no outline from the abstract to compare")
if top in tops:
    box = layout.cell(top).dbbox()
    print(f"read_views_gds: {top} spans {box.left:.2f} {box.bottom:.2f} {box.right:.2f} {box.top:.2f} um")
    if outline and (box.width() < outline[0] or box.height() < outline[1]):
        problems.append(f"{top} is {box.width():.2f} by {box.height():.2f} um, smaller than its abstract")

if problems:
    print(f"read_views_gds: FAIL ({'; '.join(problems)})")
    sys.exit(1)
print("read_views_gds: PASS")
