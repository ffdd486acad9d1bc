import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file = sys.argv[1], sys.argv[2]

# GROUPS
colours = {
    "die": "#000000",
    "blockage": "#c0c0c0",
    "other": "#d9d9d9",
    "control": "#7f7f7f",
    "in_reorder": "#2ca02c",
    "out_reorder": "#9467bd",
    "lane0": "#1f77b4",
    "lane1": "#ff7f0e",
    "lane2": "#17becf",
    "lane3": "#d62728",
    "macro": "#404040",
    "eco": "#e6007e",
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("dmap")
layers = {}
for number, group in enumerate(colours):
    layers[group] = layout.layer(number + 1, 0)

# SHAPES
with open(boxes_file) as boxes:
    for line in boxes:
        group, x0, y0, x1, y1 = line.split()
        box = db.DBox(float(x0), float(y0), float(x1), float(y1))
        if group == "die":
            top.shapes(layers[group]).insert(db.DPath([box.p1, db.DPoint(box.left, box.top), box.p2, db.DPoint(box.right, box.bottom), box.p1], 0.4))
        else:
            top.shapes(layers[group]).insert(box)

# LEGEND
# A row of swatches under the die, each named after its group.
labels = {
    "lane0": "lane 0", "lane1": "lane 1", "lane2": "lane 2", "lane3": "lane 3",
    "in_reorder": "input reorder", "out_reorder": "output reorder", "control": "control",
    "other": "clock and repair buffers, fill", "macro": "memories", "blockage": "keep-out",
}
# The ECO's cells get a swatch only where the picture has them.
with open(boxes_file) as boxes:
    if any(line.startswith("eco ") for line in boxes):
        labels["eco"] = "ECO cells"
die = top.dbbox()
size = die.height() / 30
x = die.left
y = die.bottom - 2.5 * size
text_layer = layout.layer(len(colours) + 1, 0)
for group, label in labels.items():
    top.shapes(layers[group]).insert(db.DBox(x, y, x + size, y + size))
    top.shapes(text_layer).insert(db.DText(label, x + 1.4 * size, y + 0.5 * size))
    x += (2.4 + 0.7 * len(label)) * size
    if x > die.right - 12 * size:
        x = die.left
        y -= 1.8 * size

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
for group, colour in colours.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(colours).index(group) + 1}/0@{index + 1}"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0 if group != "blockage" else 5
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
properties = lay.LayerPropertiesNode()
properties.source = f"{len(colours) + 1}/0@{index + 1}"
properties.frame_color = 0x000000
view.insert_layer(view.end_layers(), properties)
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", str(0.9 * size))
view.set_config("text-font", "0")
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 800, 600)
