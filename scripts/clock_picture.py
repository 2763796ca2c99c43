import sys

import klayout.db as db
import klayout.lay as lay

wires_file, png_file = sys.argv[1], sys.argv[2]
title = sys.argv[3] if len(sys.argv) > 3 else ""

WIDTH_PX = 1600
# trunk layers from the lowest up, the other clock nets in grey, markers in red
TRUNK_COLOURS = ["#9ecae1", "#4292c6", "#08519c", "#08306b", "#6a51a3"]
LEAF_COLOUR = "#b0b0b0"
MARKER_COLOUR = "#e00000"


def fail(message):
    print(f"FAIL clock_picture: {message}")
    sys.exit(1)


die = None
trunks = {}
leaves = []
markers = []
with open(wires_file) as dump:
    for line in dump:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "die":
            die = db.DBox(*map(float, fields[1:5]))
        elif fields[0] == "wire" and fields[1] == "trunk":
            trunks.setdefault(fields[2], []).append(db.DBox(*map(float, fields[3:7])))
        elif fields[0] == "wire" and fields[1] == "leaf":
            leaves.append(db.DBox(*map(float, fields[3:7])))
        elif fields[0] == "marker":
            markers.append(db.DBox(*map(float, fields[2:6])))
        else:
            fail(f"unparsed line in {wires_file}: {line.strip()}")
if die is None or not (trunks or leaves):
    fail(f"{wires_file} lacks the die or the clock wires")
if len(trunks) > len(TRUNK_COLOURS):
    fail(f"trunks on {len(trunks)} layers, colours for {len(TRUNK_COLOURS)}")

scale = WIDTH_PX / (die.width() * 1.04)
pixel = 1.0 / scale
margin = die.width() * 0.02
legend = [(f"trunks on {name}", colour) for name, colour in zip(sorted(trunks), TRUNK_COLOURS)]
legend += [("other clock nets", LEAF_COLOUR), (f"markers ({len(markers)})", MARKER_COLOUR)]
row_height = 24 * pixel
legend_top = die.bottom - margin - 12 * pixel
canvas = db.DBox(die.left - margin, legend_top - row_height - 12 * pixel,
                 die.right + margin, die.top + margin + (30 * pixel if title else 0))
height_px = round(canvas.height() * scale)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock")
styles = []


def layer(colour):
    index = layout.layer(len(styles), 0)
    styles.append((index, colour))
    return top.shapes(index)


font = db.TextGenerator.default_generator()


def text(shapes, string, x, y, height):
    region = font.text(string, layout.dbu, height / font.dheight())
    shapes.insert(region.moved(round(x / layout.dbu), round(y / layout.dbu)))


# wires at least a pixel wide, markers as squares of 8 pixels
def widened(box):
    grow_x = max(0.0, (pixel - box.width()) / 2)
    grow_y = max(0.0, (pixel - box.height()) / 2)
    return box.enlarged(grow_x, grow_y)


shapes = layer(LEAF_COLOUR)
for box in leaves:
    shapes.insert(widened(box))
for name, colour in zip(sorted(trunks), TRUNK_COLOURS):
    shapes = layer(colour)
    for box in trunks[name]:
        shapes.insert(widened(box))
shapes = layer(MARKER_COLOUR)
for box in markers:
    centre = box.center()
    shapes.insert(db.DBox(centre.x - 4 * pixel, centre.y - 4 * pixel, centre.x + 4 * pixel, centre.y + 4 * pixel))

outline = layer("#000000")
width = 2 * pixel
for edge in (db.DBox(die.left, die.bottom, die.right, die.bottom + width),
             db.DBox(die.left, die.top - width, die.right, die.top),
             db.DBox(die.left, die.bottom, die.left + width, die.top),
             db.DBox(die.right - width, die.bottom, die.right, die.top)):
    outline.insert(edge)

words = layer("#000000")
column_width = canvas.width() / len(legend)
for index, (label, colour) in enumerate(legend):
    x = canvas.left + 10 * pixel + index * column_width
    y = legend_top - row_height
    layer(colour).insert(db.DBox(x, y + 4 * pixel, x + 16 * pixel, y + 20 * pixel))
    text(words, label, x + 24 * pixel, y + 5 * pixel, 12 * pixel)
if title:
    text(words, title, die.left, die.top + margin + 6 * pixel, 18 * pixel)

view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for index, colour in styles:
    properties = lay.LayerProperties()
    properties.source_layer_index = index
    properties.source_cellview = 0
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.save_image_with_options(png_file, WIDTH_PX, height_px, 0, 1, 0, canvas, False)
print(f"clock picture {png_file}: {sum(len(boxes) for boxes in trunks.values())} trunk and {len(leaves)} leaf "
      f"segments, {len(markers)} markers")
