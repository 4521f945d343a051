#!/usr/bin/env python3
# ==============================================================================
# gds_xor.py                Layer XOR of two GDS files below mcon
# ==============================================================================

import argparse
import collections
import os
import sys
import time
import xml.etree.ElementTree

import klayout.db as kdb

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

# Every revision of rcb holds shapes on these. dnwell comes from the SRAMs.
REQUIRED = [
    "nwell.drawing", "dnwell.drawing", "diff.drawing", "tap.drawing", "poly.drawing", "npc.drawing",
    "licon1.drawing", "li1.drawing", "nsdm.drawing", "psdm.drawing", "hvtp.drawing",
]

# Compared and listed even when neither file holds them
LISTED = REQUIRED + ["pwell.drawing", "lvtn.drawing"]

# mcon and the layers above it, with the mask layers made from them. A metal
# respin may change these. Every other layer of the kit is compared.
ABOVE_MCON = {
    "mcon", "met1", "met2", "met3", "met4", "met5", "via", "via2", "via3", "via4", "v20",
    "capm", "capm2", "pad", "rdl", "ubm", "bump", "nsm", "pmm", "pmm2",
    "cctm1", "cmm1", "cmm2", "cmm3", "cmm4", "cmm5", "cviam", "cviam2", "cviam3", "cviam4",
    "cpdm", "cpmm", "cpmm2", "cpbo", "cnsm", "ccu1m", "cubm", "cbump",
}


def counted(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def fail(message):
    print(f"gds_xor: FAIL {message}")
    sys.exit(1)


# Layer names by number, from the sources of the kit's layer properties
# (entries such as "li1.drawing - 67/20" with source "67/20@1")
def kit_layers(path):
    try:
        tree = xml.etree.ElementTree.parse(path)
    except (OSError, xml.etree.ElementTree.ParseError) as error:
        fail(f"cannot read the layer properties {path}: {error}")
    names = {}
    for entry in tree.getroot().iter("properties"):
        source = (entry.findtext("source") or "").split("@")[0]
        name = (entry.findtext("name") or "").split(" - ")[0].strip()
        if "/" not in source or not name:
            continue
        layer, datatype = source.split("/")
        names[(int(layer), int(datatype))] = name
    if not names:
        fail(f"no layers in {path}")
    return names


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Layer XOR of two GDS files below mcon")
parser.add_argument("first")
parser.add_argument("second")
parser.add_argument("--threads", type=int, default=1)
parser.add_argument("--properties", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                                         "sky130A/libs.tech/klayout/tech/sky130A.lyp"))
arguments = parser.parse_args()
paths = [arguments.first, arguments.second]
started = time.time()

names = kit_layers(arguments.properties)
numbers = {name: key for key, name in names.items()}
missing = [name for name in LISTED if name not in numbers]
if missing:
    fail(f"{arguments.properties} lacks {' '.join(missing)}")

layouts = []
for path in paths:
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, not 1")
    layouts.append(layout)
    print(f"gds_xor: {path}: top cell {tops[0].name}, {layout.cells()} cells, "
          f"{tops[0].child_instances()} instances in the top cell")

if layouts[0].dbu != layouts[1].dbu:
    fail(f"database units differ ({layouts[0].dbu} and {layouts[1].dbu} um)")
unit = layouts[0].dbu
print(f"gds_xor: read in {time.time() - started:.0f} s")

# ------------------------------------------------------------------------------
# Layers found
# ------------------------------------------------------------------------------

present = collections.defaultdict(list)
for path, layout in zip(paths, layouts):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not layout.top_cell().begin_shapes_rec(index).at_end():
            present[(info.layer, info.datatype)].append(path)

# A layer that the kit does not name can't be placed above or below mcon
unknown = sorted(key for key in present if key not in names)
above = sorted(key for key in present if key in names and names[key].split(".")[0] in ABOVE_MCON)
compared = sorted((set(present) - set(unknown) - set(above)) | {numbers[name] for name in LISTED})
print(f"gds_xor: not compared, mcon and above: {' '.join(f'{layer}/{datatype}' for layer, datatype in above)}")

# ------------------------------------------------------------------------------
# XOR
# ------------------------------------------------------------------------------

# Flat shape counts from the number of placements of each cell
def placements(layout):
    counts = collections.Counter({layout.top_cell().cell_index(): 1})
    for parent in layout.each_cell_top_down():
        for instance in layout.cell(parent).each_inst():
            counts[instance.cell_index] += counts[parent] * instance.size()
    return counts


def polygons(layout, counts, index):
    kinds = kdb.Shapes.SAll - kdb.Shapes.STexts
    return sum(count * sum(1 for _ in layout.cell(cell).shapes(index).each(kinds)) for cell, count in counts.items())


def labels(layout, index):
    shapes = layout.top_cell().begin_shapes_rec(index)
    shapes.shape_flags = kdb.Shapes.STexts
    return collections.Counter((text.string, text.x, text.y) for text in kdb.Texts(shapes).each())


# The XOR is flat and tiled. Deep (hierarchical) regions are not used: with
# one cell re-mastered in the second file they reported 0.3436 um2 of li1
# difference where the flat XOR finds the true 0.0595 um2.
TILE = 250.0


def xor(key):
    processor = kdb.TilingProcessor()
    processor.dbu = unit
    processor.tile_size(TILE, TILE)
    processor.threads = arguments.threads
    for name, layout in zip("ab", layouts):
        index = layout.find_layer(kdb.LayerInfo(*key))
        processor.input(name, kdb.Region() if index is None else layout.top_cell().begin_shapes_rec(index))
    difference = kdb.Region()
    processor.output("difference", difference)
    processor.queue("_output(difference, a ^ b)")
    processor.execute(f"XOR {key[0]}/{key[1]}")
    return difference.merged()


counts = [placements(layout) for layout in layouts]

print(f"gds_xor: {'layer':<22} {'gds':>7} {'shapes 1':>9} {'shapes 2':>9} {'texts 1':>8} {'texts 2':>8} "
      f"{'xor':>6} {'xor um2':>10} {'s':>5}")
failures = [f"layer {layer}/{datatype} of {' and '.join(present[(layer, datatype)])} is not in the kit's layer "
            f"properties and is compared nowhere" for layer, datatype in unknown]
for key in compared:
    name = names[key]
    gds = f"{key[0]}/{key[1]}"
    begun = time.time()
    indexes = [layout.find_layer(kdb.LayerInfo(*key)) for layout in layouts]
    sizes = [0 if index is None else polygons(layout, count, index)
             for layout, count, index in zip(layouts, counts, indexes)]
    first_texts, second_texts = (collections.Counter() if index is None else labels(layout, index)
                                 for layout, index in zip(layouts, indexes))
    difference = xor(key) if any(sizes) else kdb.Region()
    count = difference.count()
    area = difference.area() * unit * unit
    texts = sum(((first_texts - second_texts) + (second_texts - first_texts)).values())
    print(f"gds_xor: {name:<22} {gds:>7} {sizes[0]:>9} {sizes[1]:>9} {sum(first_texts.values()):>8} "
          f"{sum(second_texts.values()):>8} {count + texts:>6} {area:>10.4f} {time.time() - begun:>5.0f}")

    if name in REQUIRED:
        for path, size in zip(paths, sizes):
            if not size:
                failures.append(f"{name} {gds} has no shapes in {path}")
    if count:
        box = difference.bbox()
        failures.append(f"{name} {gds} differs in {counted(count, 'polygon')} of {area:.4f} um2 within "
                        f"({box.left * unit:.3f} {box.bottom * unit:.3f}) ({box.right * unit:.3f} {box.top * unit:.3f}) um")
    if texts:
        failures.append(f"{name} {gds} differs in {counted(texts, 'label')}")

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

elapsed = time.time() - started
if failures:
    for failure in failures:
        print(f"gds_xor: FAIL {failure}")
    fail(f"{counted(len(failures), 'finding')} on {len(compared)} layers below mcon, {elapsed:.0f} s")
print(f"gds_xor: PASS {len(compared)} layers below mcon equal, {elapsed:.0f} s")
