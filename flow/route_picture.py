# ==============================================================================
# route_picture.py          Layout picture of the routed design
# ==============================================================================
#
# klayout -zz -r flow/route_picture.py -rd gds=GDS -rd png=PNG [-rd width=PIXELS]

import pya

width = int(globals().get("width", 2000))

view = pya.LayoutView()
view.load_layout(gds, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# met2 to met5 by GDS layer and datatype 20. met1 is left out, since its
# row rails would cover the whole core.
colours = {
    (69, 20): 0x3f7fff,
    (70, 20): 0x3fbf3f,
    (71, 20): 0xdfa000,
    (72, 20): 0xd03030,
}

layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    key = (node.source_layer, node.source_datatype)
    if key in colours:
        node.fill_color = colours[key]
        node.frame_color = colours[key]
        node.dither_pattern = 1
        node.visible = True
    else:
        node.visible = False
    view.set_layer_properties(layers, node)
    layers.next()

box = view.cellview(0).cell.dbbox()
height = max(1, int(width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(png, width, height)
print("route_picture: wrote", png, width, "x", height)
