import re
import sys

import klayout.db as db
import klayout.lay as lay

wires_file, png_file = sys.argv[1], sys.argv[2]
title = sys.argv[3] if len(sys.argv) > 3 else ""

WIDTH_PX = 1600
# by metal number (M1, Metal1 first): nets routed whole in blues, new wiring of tapped nets in oranges, whole
# tapped nets (no start database to compare with) in pale oranges
FULL_COLOURS = ["#9ecae1", "#3182bd", "#08306b", "#6a51a3", "#3f007d", "#252525"]
TAPPED_COLOURS = ["#fdd0a2", "#fd8d3c", "#a63603", "#cb181d", "#67000d", "#252525"]
WHOLE_COLOURS = ["#fdd0a2", "#fdae6b", "#e6a57a", "#d8a0a8", "#c9a3c9", "#bdbdbd"]
SPARE_COLOUR = "#d4d4d4"
USED_COLOUR = "#1a9850"
FRAME_COLOUR = "#909090"
# a detail of the change's region is drawn below the die when it magnifies at least this much
DETAIL_MAGNIFICATION = 2.0


def fail(message):
    print(f"FAIL eco_picture: {message}")
    sys.exit(1)


def metal(name):
    match = re.fullmatch(r"(?:M|Metal)(\d+)", name)
    if not match or not 1 <= int(match.group(1)) <= len(FULL_COLOURS):
        fail(f"no colour for layer {name}")
    return int(match.group(1))


die = None
start = None
spares = []
used = []
nets = {"full": 0, "tapped": 0}
wires = {"full": {}, "tapped": {}}
with open(wires_file) as dump:
    for line in dump:
        fields = line.split()
        if not fields:
            continue
        try:
            if fields[0] == "die" and len(fields) == 5:
                die = db.DBox(*map(float, fields[1:5]))
            elif fields[0] == "start" and len(fields) >= 2:
                start = " ".join(fields[1:])
            elif fields[0] == "spare" and len(fields) == 6:
                spares.append(db.DBox(*map(float, fields[2:6])))
            elif fields[0] == "used" and len(fields) == 6:
                used.append((fields[1], db.DBox(*map(float, fields[2:6]))))
            elif fields[0] == "net" and len(fields) == 5 and fields[1] in nets:
                nets[fields[1]] += 1
            elif fields[0] == "wire" and len(fields) == 7 and fields[1] in wires:
                wires[fields[1]].setdefault(fields[2], []).append(db.DBox(*map(float, fields[3:7])))
            else:
                fail(f"unparsed line in {wires_file}: {line.strip()}")
        except ValueError:
            fail(f"unparsed line in {wires_file}: {line.strip()}")
if die is None or start is None or not used or not (wires["full"] or wires["tapped"]):
    fail(f"{wires_file} lacks the die, the start line, the spares in use or the wires")
whole = start == "none"
palettes = {"full": FULL_COLOURS, "tapped": WHOLE_COLOURS if whole else TAPPED_COLOURS}
colours = {kind: [(name, palettes[kind][metal(name) - 1]) for name in sorted(layers, key=metal)]
           for kind, layers in wires.items()}

# region of the change: its wires and spares, with a margin
region = db.DBox()
for layers in wires.values():
    for boxes in layers.values():
        for box in boxes:
            region += box
for name, box in used:
    region += box
region = region.enlarged(max(2.0, region.width() * 0.05), max(2.0, region.height() * 0.1)) & die
magnification = min(die.width() / region.width(), 1.2 * die.height() / region.height())
detail = magnification >= DETAIL_MAGNIFICATION

scale = WIDTH_PX / (die.width() * 1.04)
pixel = 1.0 / scale
margin = die.width() * 0.02
gap = 40 * pixel
detail_top = die.bottom - gap
detail_transform = db.DCplxTrans(magnification, 0, False, die.left - region.left * magnification,
                                 detail_top - region.top * magnification)
panel_bottom = (detail_transform * region).bottom if detail else die.bottom

legend = []
for kind, label in (("full", "routed whole"), ("tapped", "tapped, whole net" if whole else "tapped, new wiring")):
    for name, colour in colours[kind]:
        legend.append((f"{label} on {name}", colour))
legend += [("spare cells", SPARE_COLOUR), (f"spares in use ({len(used)})", USED_COLOUR)]
columns = min(len(legend), 5)
rows = -(-len(legend) // columns)
row_height = 24 * pixel
legend_top = panel_bottom - margin - 24 * pixel
canvas = db.DBox(die.left - margin, legend_top - rows * row_height - 12 * pixel,
                 die.right + margin, die.top + margin + (30 * pixel if title else 0))
height_px = round(canvas.height() * scale)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
styles = []


def layer(colour, hollow=False):
    index = layout.layer(len(styles), 0)
    styles.append((index, colour, hollow))
    return top.shapes(index)


font = db.TextGenerator.default_generator()


def text(shapes, string, x, y, height):
    region = font.text(string, layout.dbu, height / font.dheight())
    shapes.insert(region.moved(round(x / layout.dbu), round(y / layout.dbu)))


def text_width(string, height):
    return font.text(string, layout.dbu, height / font.dheight()).bbox().width() * layout.dbu


# shapes at least a pixel wide, in the die and in the detail
def widened(box):
    grow_x = max(0.0, (pixel - box.width()) / 2)
    grow_y = max(0.0, (pixel - box.height()) / 2)
    return box.enlarged(grow_x, grow_y)


def draw(shapes, box):
    shapes.insert(widened(box))
    if detail and box.overlaps(region):
        shapes.insert(widened(detail_transform * (box & region)))


def frame(shapes, box, width):
    for edge in (db.DBox(box.left, box.bottom, box.right, box.bottom + width),
                 db.DBox(box.left, box.top - width, box.right, box.top),
                 db.DBox(box.left, box.bottom, box.left + width, box.top),
                 db.DBox(box.right - width, box.bottom, box.right, box.top)):
        shapes.insert(edge)


shapes = layer(SPARE_COLOUR)
for box in spares:
    draw(shapes, box)
shapes = layer(USED_COLOUR)
for name, box in used:
    draw(shapes, box)
for kind in ("tapped", "full"):
    for name, colour in colours[kind]:
        shapes = layer(colour)
        for box in wires[kind][name]:
            draw(shapes, box)
shapes = layer(USED_COLOUR, hollow=True)
for name, box in used:
    shapes.insert(widened(box).enlarged(pixel, pixel))
    if detail:
        shapes.insert((detail_transform * box).enlarged(pixel, pixel))

outline = layer("#000000")
frame(outline, die, 2 * pixel)
frames = layer(FRAME_COLOUR)
pointers = layer(USED_COLOUR)
backgrounds = layer("#ffffff")
words = layer("#000000")
if detail:
    frame(frames, region, pixel)
    frame(frames, detail_transform * region, pixel)
    text(words, f"detail of the change, {magnification:.1f}x", die.left, detail_top + 6 * pixel, 12 * pixel)

# spares in use named beside their island, in the detail if there is one
place = detail_transform if detail else db.DCplxTrans()
islands = {}
for name, box in used:
    match = re.match(r"spare_(\d+)_", name)
    islands.setdefault(match.group(1) if match else name, []).append((name, place * box))
label_height = 12 * pixel
label_row = 16 * pixel
for island, cells in islands.items():
    cells.sort(key=lambda cell: -cell[1].center().y)
    bounds = db.DBox()
    for name, box in cells:
        bounds += box
    widths = [text_width(name, label_height) for name, box in cells]
    right = bounds.right + 30 * pixel + max(widths) < canvas.right
    x = bounds.right + 30 * pixel if right else bounds.left - 30 * pixel - max(widths)
    y = bounds.center().y + (len(cells) - 1) * label_row / 2
    for (name, box), width in zip(cells, widths):
        end = db.DPoint(x - 3 * pixel if right else x + width + 3 * pixel, y)
        anchor = db.DPoint(box.right if right else box.left, box.center().y)
        pointers.insert(db.DPath([anchor, end], pixel))
        backgrounds.insert(db.DBox(x - 2 * pixel, y - label_row / 2, x + width + 2 * pixel, y + label_row / 2))
        text(words, name, x, y - label_height / 2, label_height)
        y -= label_row

column_width = canvas.width() / columns
for index, (label, colour) in enumerate(legend):
    x = canvas.left + 10 * pixel + (index % columns) * column_width
    y = legend_top - (index // columns + 1) * row_height
    layer(colour).insert(db.DBox(x, y + 4 * pixel, x + 16 * pixel, y + 20 * pixel))
    text(words, label, x + 24 * pixel, y + 5 * pixel, 12 * pixel)
summary = f"{nets['full']} nets routed whole, {nets['tapped']} tapped"
if whole:
    summary += " (no start database: tapped nets drawn whole)"
text(words, summary, canvas.left + 10 * pixel, legend_top + 4 * pixel, 12 * pixel)
if title:
    text(words, title, die.left, die.top + margin + 6 * pixel, 18 * pixel)

view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for index, colour, hollow in styles:
    properties = lay.LayerProperties()
    properties.source_layer_index = index
    properties.source_cellview = 0
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 1 if hollow else 0
    properties.width = 2 if hollow else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.save_image_with_options(png_file, WIDTH_PX, height_px, 0, 1, 0, canvas, False)
print(f"eco picture {png_file}: {nets['full']} nets routed whole, {nets['tapped']} tapped, "
      f"{sum(len(boxes) for layers in wires.values() for boxes in layers.values())} wires, {len(used)} spares in use")
