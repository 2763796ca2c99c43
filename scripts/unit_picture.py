import colorsys
import re
import sys

import klayout.db as db
import klayout.lay as lay

instances_file, png_file = sys.argv[1], sys.argv[2]
title = sys.argv[3] if len(sys.argv) > 3 else ""

WIDTH_PX = 1600
SYNTHESIS_CLASSES = {"logic", "scan_flops", "plain_flops", "latches", "clock_gates"}
NEUTRAL = {
    "clock tree": ("#505050", {"clock_buffers", "clock_balance_buffers", "clock_dummy_loads", "clock_gate_drivers"}),
    "port, repair and hold buffers": ("#8c8c8c", {"port_buffers", "placement_buffers", "electrical_repair",
                                                  "setup_repair", "hold_buffers"}),
    "tie cells": ("#c4c4c4", {"tie_cells"}),
    "spare pool": ("#000000", {"spare_pool"}),
    "taps, endcaps and diodes": ("#e4e4e4", {"taps", "endcaps", "antenna_diodes"}),
}
NOT_DRAWN = {"decaps", "fillers"}

UNITS = {
    "input_stage": ("input stage", "#d62728"),
    "control": ("control", "#6b3e26"),
    "sample_buffer": ("sample buffer", "#ff7f0e"),
    "sincos": ("sin/cos (CORDIC)", "#bcbd22"),
    "combiner": ("combiner derotator", "#9467bd"),
    "slicers": ("slicer", "#e377c2"),
    "error_rotator": ("error rotator", "#17becf"),
    "main_delay": ("main delay", "#393b79"),
    "output_stage": ("output stage", "#7b241c"),
}
# lanes in shades of one hue per unit, lane 0 darkest
LANE_HUES = {"tap registers": 0.13, "MAC": 0.58, "LMS": 0.33}

PIN_GROUPS = [
    ("clock", "#ff0000", re.compile(r"clk$")),
    ("main stream", "#000000", re.compile(r"main_(in|out)_")),
    ("phase", "#c08000", re.compile(r"phase_in")),
    ("cross-polarized samples", "#d000d0", re.compile(r"xpol_in_")),
    ("decision and error", "#008080", re.compile(r"(decision|error)_")),
    ("scan, reset and strap", "#707070", re.compile(r"(scan_|rst_n|instance_id)")),
]


def fail(message):
    print(f"FAIL unit_picture: {message}")
    sys.exit(1)


def components(name):
    return [part.replace("\\", "") for part in re.findall(r"(?:[^/\\]|\\.)+", name)]


def lane_colour(kind, lane, lanes):
    lightness = 0.32 + 0.36 * lane / max(lanes - 1, 1)
    red, green, blue = colorsys.hls_to_rgb(LANE_HUES[kind], lightness, 0.75)
    return "#%02x%02x%02x" % (round(red * 255), round(green * 255), round(blue * 255))


def unit_of(name):
    parts = components(name)
    if len(parts) == 1:
        return "top level"
    top = parts[0]
    lane = re.fullmatch(r"lanes\[(\d+)\]\.(mac|lms)_unit", top)
    if lane:
        return f"lane {lane.group(1)} {lane.group(2).upper()}"
    if top == "combiner" and re.match(r"fir(\[|_output)", parts[1]):
        return "combiner lane sum"
    if top == "tap_bank":
        taps = re.match(r"lane_taps\[(\d+)\]", parts[1])
        return f"lane {taps.group(1)} tap registers" if taps else "tap bank logic"
    key = re.sub(r"\[\d+\]\..*", "", top)
    if key not in UNITS:
        fail(f"no unit for {name}")
    return UNITS[key][0]


# die, core, pins and cells from the dump of scripts/cell_classes.tcl
die = core = None
pins = []
cells = []
with open(instances_file) as dump:
    for line in dump:
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("die", "core"):
            box = db.DBox(*map(float, fields[1:5]))
            if fields[0] == "die":
                die = box
            else:
                core = box
        elif fields[0] == "pin":
            pins.append((db.DBox(*map(float, fields[1:5])), fields[5]))
        elif fields[0] == "cell":
            cells.append((db.DBox(*map(float, fields[1:5])), fields[5], fields[6]))
        else:
            fail(f"unparsed line in {instances_file}: {line.strip()}")
if die is None or core is None or not cells:
    fail(f"{instances_file} lacks the die, the core or the cells")

# colour of every drawn cell
categories = {}
lanes = 0
for box, cell_class, name in cells:
    if cell_class in NOT_DRAWN:
        continue
    if cell_class in SYNTHESIS_CLASSES:
        category = unit_of(name)
        lane = re.match(r"lane (\d+) ", category)
        if lane:
            lanes = max(lanes, int(lane.group(1)) + 1)
    else:
        category = next((label for label, (_, members) in NEUTRAL.items() if cell_class in members), None)
        if category is None:
            fail(f"no colour for class {cell_class} of {name}")
    categories.setdefault(category, []).append(box)

legend = [(label, colour) for label, colour in UNITS.values()]
legend.insert(3, ("tap bank logic", "#fff000"))
legend.insert(6, ("combiner lane sum", "#cab2e6"))
for kind in ("tap registers", "MAC", "LMS"):
    for lane in range(lanes):
        legend.append((f"lane {lane} {kind}", lane_colour(kind, lane, lanes)))
legend.append(("top level", "#000000"))
legend += [(label, colour) for label, (colour, _) in NEUTRAL.items()]
legend = [(label, colour) for label, colour in legend if label in categories]
missing = set(categories) - {label for label, _ in legend}
if missing:
    fail(f"no colour for {sorted(missing)}")

# canvas in microns: die with a margin for the pin marks, legend below
scale = WIDTH_PX / (die.width() * 1.06)
pixel = 1.0 / scale
margin = die.width() * 0.03
columns = 4
rows = -(-(len(legend) + len(PIN_GROUPS)) // columns)
row_height = 24 * pixel
legend_top = die.bottom - margin - 12 * pixel
canvas = db.DBox(die.left - margin, legend_top - rows * row_height - 12 * pixel,
                 die.right + margin, die.top + margin + (30 * pixel if title else 0))
height_px = round(canvas.height() * scale)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
styles = []


def layer(colour):
    index = layout.layer(len(styles), 0)
    styles.append((index, colour))
    return top.shapes(index)


font = db.TextGenerator.default_generator()


def text(shapes, string, x, y, height):
    region = font.text(string, layout.dbu, height / font.dheight())
    shapes.insert(region.moved(round(x / layout.dbu), round(y / layout.dbu)))


# cells, outlines and pins
for label, colour in legend:
    shapes = layer(colour)
    for box in categories[label]:
        shapes.insert(box)

outline = layer("#000000")
for box, width in ((die, 2 * pixel), (core, pixel)):
    for edge in (db.DBox(box.left, box.bottom, box.right, box.bottom + width),
                 db.DBox(box.left, box.top - width, box.right, box.top),
                 db.DBox(box.left, box.bottom, box.left + width, box.top),
                 db.DBox(box.right - width, box.bottom, box.right, box.top)):
        outline.insert(edge)

# the spare pool's islands, framed and numbered
islands = {}
for box, cell_class, name in cells:
    island = re.match(r"spare_(\d+)_", name)
    if cell_class == "spare_pool" and island:
        islands[island.group(1)] = islands.get(island.group(1), db.DBox()) + box
for number, box in sorted(islands.items()):
    frame = box.enlarged(6 * pixel, 6 * pixel)
    for edge in (db.DBox(frame.left, frame.bottom, frame.right, frame.bottom + 2 * pixel),
                 db.DBox(frame.left, frame.top - 2 * pixel, frame.right, frame.top),
                 db.DBox(frame.left, frame.bottom, frame.left + 2 * pixel, frame.top),
                 db.DBox(frame.right - 2 * pixel, frame.bottom, frame.right, frame.top)):
        outline.insert(edge)
    text(outline, number, frame.right + 2 * pixel, frame.top, 12 * pixel)

mark = 10 * pixel
half = 2 * pixel
pin_layers = {label: layer(colour) for label, colour, _ in PIN_GROUPS}
for box, name in pins:
    group = next((label for label, _, pattern in PIN_GROUPS if pattern.match(name)), None)
    if group is None:
        fail(f"pin {name} is in no pin group")
    size = 2 * mark if group == "clock" else mark
    x, y = box.center().x, box.center().y
    distances = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
    side = min(distances, key=distances.get)
    if side == "west":
        shape = db.DBox(die.left - size, y - half, die.left, y + half)
    elif side == "east":
        shape = db.DBox(die.right, y - half, die.right + size, y + half)
    elif side == "south":
        shape = db.DBox(x - half, die.bottom - size, x + half, die.bottom)
    else:
        shape = db.DBox(x - half, die.top, x + half, die.top + size)
    pin_layers[group].insert(shape)

# legend and title
words = layer("#000000")
column_width = canvas.width() / columns
entries = legend + [(f"pins: {label}", colour) for label, colour, _ in PIN_GROUPS]
for index, (label, colour) in enumerate(entries):
    column, row = divmod(index, rows)
    x = canvas.left + 10 * pixel + column * column_width
    y = legend_top - (row + 1) * row_height
    swatch = layer(colour)
    swatch.insert(db.DBox(x, y + 4 * pixel, x + 16 * pixel, y + 20 * pixel))
    text(words, label, x + 24 * pixel, y + 5 * pixel, 14 * pixel)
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
print(f"unit picture {png_file}: {sum(len(boxes) for boxes in categories.values())} cells in {len(legend)} groups, "
      f"{len(pins)} pins, {lanes} lanes, {len(islands)} spare islands")
