# ==============================================================================
# picture.py                Layout picture of the placed design
# ==============================================================================
#
# klayout -zz -r flow/picture.py -rd def=DEF -rd lefs="LEF ..." -rd png=PNG [-rd width=PIXELS]

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_inst_names = True
options.lefdef_config.inst_property_name = "NAME"
layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()
die = top.dbbox()

width = int(globals().get("width", 1600))
scale = width / die.width()
height = max(1, int(die.height() * scale))
picture = pya.PixelBuffer(width, height)
picture.fill(0xffffffff)

colours = {
    "macro": 0xff9a9a9a,
    "spare": 0xffe07b00,
    "scan": 0xff2f6db5,
    "tap": 0xffd8d8d8,
    "cell": 0xff8fb3e0,
}


def kind(name, cell_name):
    if cell_name.startswith("sky130_sram"):
        return "macro"
    if name.startswith("spare_"):
        return "spare"
    if "tapvpwrvgnd" in cell_name:
        return "tap"
    if "__sdf" in cell_name or "__sedf" in cell_name:
        return "scan"
    return "cell"


def paint(box, colour):
    x0 = max(0, int((box.left - die.left) * scale))
    x1 = min(width - 1, max(x0, int((box.right - die.left) * scale)))
    y0 = max(0, int((die.top - box.top) * scale))
    y1 = min(height - 1, max(y0, int((die.top - box.bottom) * scale)))
    for y in range(y0, y1 + 1):
        for x in range(x0, x1 + 1):
            picture.set_pixel(x, y, colour)


# Cell sizes from the LEF, since cells without drawn shapes have no extent
sizes = {}
for lef in lefs.split():
    macro = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))
            macro = None

# Taps and plain cells first, so that scan flops, spares and macros stay on top
order = ["tap", "cell", "scan", "spare", "macro"]
instances = {key: [] for key in order}
for instance in top.each_inst():
    cell_name = instance.cell.name
    if cell_name not in sizes:
        continue
    outline = pya.DBox(0, 0, *sizes[cell_name]).transformed(instance.dcplx_trans)
    instances[kind(instance.property("NAME") or "", cell_name)].append(outline)
for key in order:
    for box in instances[key]:
        paint(box, colours[key])

# Met5 supply straps as thin outlines
met5 = layout.find_layer(13, 0)
if met5 is not None:
    for shape in top.shapes(met5).each():
        box = shape.dbbox()
        for y in (box.bottom, box.top):
            paint(pya.DBox(box.left, y, box.right, y), 0xffc03030)

picture.write_png(png)
print("picture: %s, %d x %d pixels" % (png, width, height))
