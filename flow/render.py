# Placement picture
import json
import sys

import klayout.db as db
import klayout.lay as lay

shapes_file, image = sys.argv[1], sys.argv[2]
with open(shapes_file) as source:
    shapes = json.load(source)

# Colour for each group: die, macros, blockages, units
colours = {
    "die": "#ffffff",
    "macros": "#505050",
    "blockages": "#f0c060",
    "corner turn": "#1f77b4",
    "parser": "#17becf",
    "delay rotator": "#9467bd",
    "advance": "#d62728",
    "weight store": "#8c564b",
    "lanes": "#2ca02c",
    "fringe rotator": "#bcbd22",
    "output FIFO": "#ff7f0e",
    "other": "#a0a0a0",
    "pins": "#000000",
    "free spares": "#7fb2e5",
    "ECO cells": "#000000",
}

# Draw the boxes, one layer a group
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
order = [name for name in colours if name in shapes]
for number, name in enumerate(order):
    layer = layout.layer(number + 1, 0, name)
    for x1, y1, x2, y2 in shapes[name]:
        top.shapes(layer).insert(db.DBox(x1, y1, x2, y2))

# Render
drawing = image.rsplit(".", 1)[0] + ".oas"
layout.write(drawing)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(drawing, True)
view.max_hier()
view.clear_layers()
for number, name in enumerate(order):
    node = lay.LayerPropertiesNode()
    node.source = f"{number + 1}/0@{index + 1}"
    node.name = name
    node.fill_color = int(colours[name][1:], 16)
    node.frame_color = 0x000000 if name in ("die", "macros") else int(colours[name][1:], 16)
    node.dither_pattern = 5 if name == "blockages" else 0
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.save_image(image, 1600, 1040)
print(f"picture: wrote {image}")
