# Release picture
import json
import os
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

shapes_file, image = sys.argv[1:3]
with open(shapes_file) as source:
    shapes = json.load(source)
print(f"render: read {shapes_file}")

# Unit colours, in the order of the data flow
unit_colours = {
    "parser": "#17becf",
    "corner turn": "#1f77b4",
    "delay rotator": "#9467bd",
    "weight store": "#8c564b",
    "lanes": "#2ca02c",
    "advance": "#d62728",
    "fringe rotator": "#bcbd22",
    "output FIFO": "#ff7f0e",
    "reset synchronizers": "#e377c2",
}
spare_colours = ["#7f3c8d", "#11a579", "#3969ac", "#f2b701", "#e73f74"]
units = [name for name in unit_colours if name in shapes["units"]]
units += sorted(name for name in shapes["units"] if name not in unit_colours)
colours = dict(unit_colours)
for number, name in enumerate(name for name in units if name not in unit_colours):
    colours[name] = spare_colours[number % len(spare_colours)]

# Sizes in um
west, south, east, north = shapes["die"]
width = east - west
text_height = 40.0
macro_text_height = 56.0
row_pitch = 72.0
swatch = 44.0
island_size = 50.0
cell_gap = 4.0
columns = 3
pixels_wide = 1300

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("release")
generator = db.TextGenerator.default_generator()
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


def write(text, x, y, height, centred=False):
    region = generator.text(text, layout.dbu, height)
    if centred:
        box = region.bbox()
        x -= box.width() * layout.dbu / 2
        y -= box.height() * layout.dbu / 2
    top.shapes(layer("text")).insert(region.moved(round(x / layout.dbu), round(y / layout.dbu)))


def island_mark(shape):
    middle_x = (shape[0] + shape[2]) / 2
    middle_y = (shape[1] + shape[3]) / 2
    half = max(island_size, shape[2] - shape[0], shape[3] - shape[1]) / 2
    return db.DBox(middle_x - half, middle_y - half, middle_x + half, middle_y + half)


# Draw the die, the cells by unit and the macros with their names. Gaps
# of up to twice cell_gap between a unit's cells are closed, so that each
# unit reads as one area at this scale.
top.shapes(layer("die")).insert(db.DBox(west, south, east, north))
groups = [(name, shapes["units"][name]) for name in units] + [("other", shapes["other"])]
for name, boxes in groups:
    region = db.Region()
    for x1, y1, x2, y2 in boxes:
        region.insert(db.DBox(x1, y1, x2, y2).to_itype(layout.dbu))
    gap = round(cell_gap / layout.dbu)
    top.shapes(layer(name)).insert(region.sized(gap).sized(-gap))
for macro in shapes["macros"]:
    x1, y1, x2, y2 = macro["box"]
    top.shapes(layer("macros")).insert(db.DBox(x1, y1, x2, y2))
    write(macro["name"], (x1 + x2) / 2, (y1 + y2) / 2, macro_text_height, centred=True)
for island in shapes["islands"]:
    top.shapes(layer("islands")).insert(island_mark(island["box"]))

# Legend below the die, in columns
islands = len(shapes["islands"])
entries = [(name, f"{name}, {len(shapes['units'][name]):,} cells") for name in units]
entries.append(("other", f"no unit, {len(shapes['other']):,} cells"))
entries.append(("macros", f"SRAM macros, {len(shapes['macros'])}"))
spares = sum(island["cells"] for island in shapes["islands"])
entries.append(("islands", f"spare cells, {islands} island{'' if islands == 1 else 's'}, {spares} cells"))
rows = -(-len(entries) // columns)
column_width = width / columns
legend_top = south - 1.2 * row_pitch
for number, (name, text) in enumerate(entries):
    x = west + (number // rows) * column_width
    y = legend_top - (number % rows) * row_pitch
    top.shapes(layer(name)).insert(db.DBox(x, y - swatch, x + swatch, y))
    write(text, x + swatch + 20, y - swatch / 2 - text_height * 0.35, text_height)
caption_y = legend_top - rows * row_pitch - row_pitch / 2
write(f"{shapes['design']} placed cells by unit, from {shapes['database']}", west, caption_y, text_height)
frame = top.dbbox().enlarged(30, 30)

# Load the drawing into a view
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
with tempfile.TemporaryDirectory(prefix="release_render_") as folder:
    drawing = os.path.join(folder, "release.oas")
    layout.write(drawing)
    index = view.load_layout(drawing, True)
view.max_hier()
view.clear_layers()

# Style each layer: cells and islands filled, macros outlined
styles = {name: (colours[name], colours[name], 0, 0) for name in units}
styles["other"] = ("#b4b4b4", "#b4b4b4", 0, 0)
styles["die"] = ("#ffffff", "#000000", 1, 1)
styles["macros"] = ("#ececec", "#000000", 0, 2)
styles["islands"] = ("#000000", "#000000", 0, 1)
styles["text"] = ("#000000", "#000000", 0, 0)
order = ["die", "other"] + units + ["macros", "text", "islands"]
for name in order:
    fill, outline, pattern, line_width = styles[name]
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer(name)).layer}/0@{index + 1}"
    node.name = name
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(outline[1:], 16)
    node.dither_pattern = pattern
    node.width = line_width
    view.insert_layer(view.end_layers(), node)

# Render to a picture of the frame's proportions
pixels_high = round(pixels_wide * frame.height() / frame.width())
view.save_image_with_options(image, pixels_wide, pixels_high, 0, 3, 0, frame, False)
print(f"render: wrote {image}, {pixels_wide} x {pixels_high} pixels, {islands} spare islands")
