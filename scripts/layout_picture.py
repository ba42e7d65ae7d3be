# Usage: klayout -zz -rd boxes=BOXES -rd png=OUT.png -rd width=900 -r scripts/layout_picture.py
# Draws the placement that scripts/placement_boxes.tcl wrote, one colour per unit.
import pya

colours = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x7f7f7f,
           0xbcbd22, 0x17becf, 0x393b79, 0x637939, 0x8c6d31, 0x843c39, 0x7b4173, 0x3182bd]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {}
sums = {}
die = None
for line in open(boxes):
    words = line.split()
    group, box = words[0], pya.DBox(*[float(word) for word in words[1:5]])
    if group == "die":
        die = box
        continue
    if group not in layers:
        layers[group] = layout.layer(len(layers) + 1, 0, group)
    top.shapes(layers[group]).insert(box)
    total = sums.setdefault(group, [0.0, 0.0, 0])
    total[0] += box.center().x
    total[1] += box.center().y
    total[2] += 1
die_layer = layout.layer(0, 0, "die")
top.shapes(die_layer).insert(die)
label_layer = layout.layer(100, 0, "labels")
for group, (x, y, count) in sums.items():
    if count > 50 or group == "macro":
        top.shapes(label_layer).insert(pya.DText(group, x / count, y / count))

view = pya.LayoutView()
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "placement"
for number, (group, layer) in enumerate(sorted(layers.items())):
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0@1"
    colour = 0x000000 if group == "macro" else colours[number % len(colours)]
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.name = group
    view.insert_layer(view.end_layers(), node)
node = pya.LayerPropertiesNode()
node.source = "100/0@1"
node.frame_color = 0x000000
node.name = "labels"
view.insert_layer(view.end_layers(), node)
node = pya.LayerPropertiesNode()
node.source = "0/0@1"
node.frame_color = 0x000000
node.dither_pattern = 1
node.name = "die"
view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "2.5")
view.set_config("text-color", "#000000")
view.set_config("text-font", "1")
view.max_hier()
view.zoom_box(die.enlarged(1.0, 1.0))
view.save_image(png, int(width), int(int(width) * (die.height() + 2) / (die.width() + 2)))
print(" ".join(sorted(layers)))
