# Usage: klayout -zz -rd gds=FINAL.gds -rd lyp=LAYERS.lyp -rd png=OUT.png -rd width=1200 -r scripts/gds_picture.py
import re

import pya

colours = {1: 0x9e9e9e, 2: 0x1f77b4, 3: 0x2ca02c, 4: 0xff7f0e, 5: 0xd62728, 6: 0x9467bd, 7: 0x17becf,
           8: 0x8c564b, 9: 0xbcbd22}

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()

# Routing layers M2 and up, each in a colour of its own; M1 lies inside the cells and would hide the rest
shown = 0
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    match = re.search(r"\bM([2-9]) drawing", properties.name or "")
    properties.visible = match is not None
    if match:
        colour = colours[int(match.group(1))]
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = 1
        properties.transparent = True
        shown += 1
    view.set_layer_properties(iterator, properties)
    iterator.next()
if shown == 0:
    raise SystemExit("no metal layer is named in " + lyp)

layout = view.cellview(index).layout()
bounds = layout.top_cell().dbbox()
height = int(int(width) * bounds.height() / bounds.width())
view.zoom_box(bounds)
view.save_image(png, int(width), height)
print("wrote %s, %d metal layers shown" % (png, shown))
