"""Draws a GDS as a small PNG for the README: python layout_picture.py IN.gds OUT.png WIDTH."""
import sys

import klayout.db as db
import klayout.lay as lay

gds, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.max_hier()

# ROUTING METALS
# M3 to M7 only, each in its own colour. The cells' M1 and M2 and the M8 and M9
# supply straps would cover the rest.
colours = {3: 0xbcbd22, 4: 0xff7f0e, 5: 0x9467bd, 6: 0x17becf, 7: 0xd62728}
metal_layers = {30: 3, 40: 4, 50: 5, 60: 6, 70: 7}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    metal = metal_layers.get(properties.source_layer)
    properties.visible = metal is not None and properties.source_datatype == 0
    if metal is not None:
        properties.fill_color = colours[metal]
        properties.frame_color = colours[metal]
        properties.dither_pattern = 0
    view.set_layer_properties(layer, properties)
    layer.next()

box = view.cellview(index).cell.dbbox()
height = int(width * box.height() / box.width())
view.resize(width, height)
view.zoom_box(box)
view.save_image(png, width, height)
