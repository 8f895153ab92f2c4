# ---------------------------------------------------------------------
# layout_image.py   small PNG of a routed GDS
# ---------------------------------------------------------------------

# klayout -zz -rd gds=FILE -rd layers=FILE.lyp -rd png=FILE -r scripts/layout_image.py

import re

import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(layers)
view.max_hier()

# Only the routing metal is drawn, each layer in a colour of its own,
# because the cell layers hide it at this size.
colours = {"M2": 0x3060c0, "M3": 0x30a050, "M4": 0xd04040, "M5": 0xe09020, "M6": 0x8040a0}
shown = re.compile(r"^\d+\s*/\s*0\s+(M[2-6]) drawing$")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    match = shown.match(properties.name)
    properties.visible = bool(match)
    if match:
        properties.fill_color = colours[match.group(1)]
        properties.frame_color = colours[match.group(1)]
        properties.dither_pattern = 0
    view.set_layer_properties(layer, properties)
    layer.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png, 640, 696)
