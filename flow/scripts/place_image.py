"""Picture of a placed level from the outlines that place_image.tcl writes, one colour a unit."""

import sys

import klayout.db as db
import klayout.lay as lay

UNIT_COLOURS = [0x1f77b4, 0xd62728, 0x2ca02c, 0xff7f0e, 0x9467bd, 0x8c564b, 0x17becf]
FIXED_COLOURS = {"die": 0x000000, "pin": 0x000000, "other": 0xb0b0b0, "block": 0x707070}

boxes_path, image_path = sys.argv[1], sys.argv[2]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {}
with open(boxes_path) as boxes:
    for line in boxes:
        unit, _kind, *corners = line.split()
        if unit not in layers:
            layers[unit] = (len(layers) + 1, layout.layer(len(layers) + 1, 0))
        x1, y1, x2, y2 = (int(value) for value in corners)
        shapes = top.shapes(layers[unit][1])
        if unit == "die":
            edge = (x2 - x1) // 400
            for frame in ((x1, y1, x2, y1 + edge), (x1, y2 - edge, x2, y2), (x1, y1, x1 + edge, y2), (x2 - edge, y1, x2, y2)):
                shapes.insert(db.Box(*frame))
        else:
            shapes.insert(db.Box(x1, y1, x2, y2))

# Legend beside the die, one swatch a unit
die_box = top.bbox()
step = die_box.height() // 40
legend_x = die_box.right + step
legend_layer = layout.layer(len(layers) + 1, 0)
names = [unit for unit in layers if unit not in ("die", "pin")]
for row, unit in enumerate(names):
    y = die_box.top - (row + 1) * step
    top.shapes(layers[unit][1]).insert(db.Box(legend_x, y, legend_x + step // 2, y + step // 2))
    label = "tile" if unit == "block" else unit.rstrip("*")
    top.shapes(legend_layer).insert(db.Text(label, db.Trans(legend_x + step * 3 // 4, y)))
top.shapes(legend_layer).insert(db.Box(legend_x + step * 8, die_box.bottom, legend_x + step * 8 + 1, die_box.bottom + 1))

view = lay.LayoutView()
index = view.show_layout(layout, False)
view.clear_layers()
units = [unit for unit in layers if unit not in FIXED_COLOURS]
for unit, (number, _layer) in layers.items():
    colour = FIXED_COLOURS.get(unit) if unit in FIXED_COLOURS else UNIT_COLOURS[units.index(unit) % len(UNIT_COLOURS)]
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1 if unit in FIXED_COLOURS and unit != "other" else 0
    view.insert_layer(view.end_layers(), node)
legend = lay.LayerPropertiesNode()
legend.source = f"{len(layers) + 1}/0@{index + 1}"
legend.frame_color = 0x000000
legend.fill_color = 0x000000
view.insert_layer(view.end_layers(), legend)
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("text-font", "0")
view.set_config("default-text-size", str(step * 0.6 * layout.dbu))
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()

box = top.bbox()
width = 800
view.save_image(image_path, width, int(width * box.height() / box.width()))
print(f"{image_path}: " + ", ".join(f"{unit} {'#%06x' % (FIXED_COLOURS.get(unit) if unit in FIXED_COLOURS else UNIT_COLOURS[units.index(unit) % len(UNIT_COLOURS)])}" for unit in layers))
