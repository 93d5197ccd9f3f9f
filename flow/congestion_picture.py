# ==============================================================================
# congestion_picture.py  Congestion map PNG at global route
# ==============================================================================

import csv
import glob
import os
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

platform = os.environ["PLATFORM_DIR"]
source = os.environ["PICTURE_IN"]
map_file = os.environ["PICTURE_MAP"]
target = os.environ["PICTURE_OUT"]


def fail(message):
    print(f"congestion picture: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Scale and colours
# ------------------------------------------------------------------------------

# Usage over capacity of the worst layer at each gcell. Usage counts the
# tracks that obstructions and the reserve take, so 100% is an edge filled to
# the capacity that the router may use, and beyond it the edge overflows.
bins = [
    (0.40, "under 40%",  0xdce6f2),
    (0.60, "40 to 60%",  0x9fc5e8),
    (0.75, "60 to 75%",  0x6fa8dc),
    (0.85, "75 to 85%",  0xf6d36b),
    (0.95, "85 to 95%",  0xf0a040),
    (1.00, "95 to 100%", 0xe06030),
    (None, "overflow",   0xa01010),
]
marker_colour = 0x101010
macro_colour  = 0x505050
die_colour    = 0x202020
text_colour   = 0x202020

# ------------------------------------------------------------------------------
# Macro views
# ------------------------------------------------------------------------------

# Every block in the kit's LEF folder, with its size and the obstructions of
# each layer in its own frame, in nanometres
blocks = {}
for path in glob.glob(f"{platform}/lef/*.lef"):
    text = open(path).read()
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        if not re.search(r"^\s*CLASS\s+BLOCK", body, re.M):
            continue
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
        obstructions = defaultdict(list)
        obs = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.S | re.M)
        layer = None
        for line in (obs.group(1).splitlines() if obs else []):
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                x1, y1, x2, y2 = (round(float(value) * 1000) for value in words[1:5])
                obstructions[layer].append(db.Box(x1, y1, x2, y2))
        blocks[name] = (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000), obstructions)
if not blocks:
    fail(f"no macro LEF in {platform}/lef")

# DEF orientations as KLayout rotations and mirrors
orientations = {"N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}

# ------------------------------------------------------------------------------
# DEF reading
# ------------------------------------------------------------------------------

die = None
macros = []
section = None
statement = ""
with open(source) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS" and words[3] != "1000":
                fail(f"{source} is in units of 1/{words[3]} um, not nanometres")
            if words[0] == "DIEAREA":
                corners = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                die = db.Box(corners[0][0], corners[0][1], corners[1][0], corners[1][1])
            elif words[0] == "COMPONENTS":
                section = "COMPONENTS"
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            break
        statement += " " + line.strip()
        if not statement.endswith(";"):
            continue
        words = statement.split()
        statement = ""
        if words[2] not in blocks:
            continue
        placed = [i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "FIRM")]
        if not placed:
            fail(f"macro {words[1]} is not placed")
        i = placed[0]
        width, height, obstructions = blocks[words[2]]
        rotation = db.Trans(orientations[words[i + 5]], 0, 0)
        turned = rotation * db.Box(0, 0, width, height)
        place = db.Trans(int(words[i + 2]) - turned.left, int(words[i + 3]) - turned.bottom) * rotation
        macros.append((words[1], place * db.Box(0, 0, width, height),
                       {layer: [place * box for box in boxes] for layer, boxes in obstructions.items()}))

if die is None:
    fail(f"no DIEAREA in {source}")
if not macros:
    fail(f"no macro in {source}")

# ------------------------------------------------------------------------------
# Map reading
# ------------------------------------------------------------------------------

columns = ["layer", "direction", "column", "row", "x0", "y0", "x1", "y1", "capacity", "usage"]
edges = []
with open(map_file) as stream:
    reader = csv.DictReader(stream)
    if reader.fieldnames != columns:
        fail(f"{map_file} has columns {reader.fieldnames}, not {columns}")
    for record in reader:
        box = db.Box(*(round(float(record[key]) * 1000) for key in ("x0", "y0", "x1", "y1")))
        edges.append((record["layer"], record["direction"], int(record["column"]), int(record["row"]), box,
                      int(record["capacity"]), int(record["usage"])))
if not edges:
    fail(f"no gcell edge in {map_file}")

# An edge whose two gcells lie inside a macro's obstruction of its layer has
# no track to give, and is left out of the worst layer there
pitch = {direction: max(box.width() if direction == "horizontal" else box.height()
                        for _, edge_direction, _, _, box, _, _ in edges if edge_direction == direction)
         for direction in {edge[1] for edge in edges}}


def obstructed(layer, direction, box):
    span = box + (box.moved(pitch[direction], 0) if direction == "horizontal" else box.moved(0, pitch[direction]))
    return any(obstruction.contains(span.p1) and obstruction.contains(span.p2)
               for _, _, layers in macros for obstruction in layers.get(layer, []))


cells = {}
overflows = []
left_out = 0
for layer, direction, column, row, box, capacity, usage in edges:
    if usage > capacity:
        overflows.append((layer, direction, box, usage - capacity))
    if obstructed(layer, direction, box):
        left_out += 1
        continue
    ratio = usage / capacity if capacity else float("inf")
    if ratio > cells.get((column, row), (0.0, box))[0] or (column, row) not in cells:
        cells[(column, row)] = (ratio, box)

print(f"congestion picture: {len(edges)} gcell edges, {left_out} under macro obstructions left out, "
      f"{len(cells)} gcells, {len(overflows)} overflowing edges, {len(macros)} macros")
if not cells:
    fail("every gcell edge is under a macro obstruction")


def bin_of(ratio):
    for index, (limit, _, _) in enumerate(bins):
        if limit is None or ratio <= limit:
            return index
    return len(bins) - 1


# ------------------------------------------------------------------------------
# Shapes of the picture
# ------------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")


def layer_shapes(number):
    return top.shapes(layout.layer(number, 0))


bin_layers    = [layer_shapes(10 + index) for index in range(len(bins))]
macro_layer   = layer_shapes(30)
marker_layer  = layer_shapes(40)
die_layer     = layer_shapes(50)

counts = Counter()
for (column, row), (ratio, box) in cells.items():
    index = bin_of(ratio)
    counts[index] += 1
    bin_layers[index].insert(box)

for _, box, _ in macros:
    macro_layer.insert(box)
die_layer.insert(die)

# Each overflowing edge gets a ring 4.5 um wide around its gcell, since a gcell
# is under 3 pixels across
ring = 2250
for _, _, box, _ in overflows:
    marker_layer.insert(db.Box(box.center().x - ring, box.center().y - ring, box.center().x + ring, box.center().y + ring))

# Picture frame
margin = 3000
legend_rows = 3
legend_pitch = 4400
scene = die.enlarged(margin, margin)
scene = scene + db.Point(scene.left, scene.bottom - legend_rows * legend_pitch - 1000)
scene = scene + db.Point(scene.left, scene.top + legend_pitch)

width = 800
height = round(width * scene.height() / scene.width())
scale = width / scene.width()


def pixel(point):
    return (round((point.x - scene.left) * scale), round((scene.top - point.y) * scale))


# ------------------------------------------------------------------------------
# Labels
# ------------------------------------------------------------------------------

# Each label is drawn alone in KLayout's screen font and its pixels are copied
# into the picture. The font marks a text's origin with a dot, which lies
# below the text and is dropped.
label_layout = db.Layout()
label_cell = label_layout.create_cell("label")
label_view = lay.LayoutView()
label_view.show_layout(label_layout, False)
label_view.max_hier()
label_view.set_config("background-color", "#ffffff")
label_view.set_config("grid-visible", "false")
label_view.set_config("text-color", "#000000")
label_view.set_config("default-font-size", "0")
label_view.clear_layers()
properties = lay.LayerProperties()
properties.source = "1/0"
label_view.insert_layer(label_view.end_layers(), properties)


def label_pixels(string):
    label_cell.clear()
    label_cell.shapes(label_layout.layer(2, 0)).insert(db.Box(-400000, -10000, 400000, 40000))
    span_x, span_y = 800, 30
    text = db.Text(string, db.Trans(round(-span_x / 2 + 4) * 1000, 6000))
    text.halign = db.Text.HAlignLeft
    text.valign = db.Text.VAlignBottom
    label_cell.shapes(label_layout.layer(1, 0)).insert(text)
    field = db.DBox(-span_x / 2, 0, span_x / 2, span_y)
    buffer = label_view.get_pixels_with_options(span_x, span_y, 0, 1, 0.0, field)
    lit = [(x, y) for y in range(span_y) for x in range(span_x) if buffer.pixel(x, y) & 0xffffff != 0xffffff]
    if len(lit) < 2:
        fail(f"the label '{string}' draws no pixel")
    lowest = max(y for _, y in lit)
    if sum(1 for _, y in lit if y >= lowest - 2) == 1:
        lit = [(x, y) for x, y in lit if y != lowest]
    first = min(x for x, _ in lit)
    middle = (min(y for _, y in lit) + max(y for _, y in lit)) // 2
    return [(x - first, y - middle) for x, y in lit]


# (string, left end and middle row in pixels)
labels = []

layers_used = sorted({edge[0] for edge in edges})
per_layer = Counter(layer for layer, _, _, _ in overflows)
summary = ", ".join(f"{layer} {per_layer[layer]}" for layer in sorted(per_layer))
summary = f"{len(overflows)} edges over capacity ({summary})" if overflows else "no edge over capacity"
labels.append((f"Worst layer per gcell ({layers_used[0]} to {layers_used[-1]}) at global route, {summary}",
               pixel(db.Point(scene.left + margin // 2, scene.top - legend_pitch // 2))))

entries = [(title, [bin_layers[index]]) for index, (_, title, _) in enumerate(bins)]
entries += [("overflowing edge", [marker_layer]), ("SRAM macro", [macro_layer])]
columns_in_legend = (len(entries) + legend_rows - 1) // legend_rows
swatch = 2400
spacing = 1000
column_width = (scene.width() - 2 * spacing) // columns_in_legend
for number, (title, shapes) in enumerate(entries):
    x = scene.left + spacing + (number % columns_in_legend) * column_width
    y = die.bottom - margin - legend_pitch // 2 - (number // columns_in_legend) * legend_pitch
    for shapes_of_layer in shapes:
        shapes_of_layer.insert(db.Box(x, y - swatch // 2, x + swatch, y + swatch // 2))
    labels.append((title, pixel(db.Point(x + swatch + spacing, y))))

# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

view = lay.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()

# Later entries are drawn over earlier ones. Macros and markers are drawn as
# frames, so that the gcells over the macros stay in sight.
styles = [(10 + index, colour, 0, 1) for index, (_, _, colour) in enumerate(bins)]
styles += [(30, macro_colour, 1, 1), (50, die_colour, 1, 1), (40, marker_colour, 1, 2)]
for number, colour, pattern, line_width in styles:
    properties = lay.LayerProperties()
    properties.source = f"{number}/0"
    properties.fill_color = properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)

pixels = view.get_pixels_with_options(width, height, 0, 1, 0.0, db.CplxTrans(layout.dbu) * scene)

for string, (x, y) in labels:
    for dx, dy in label_pixels(string):
        if 0 <= x + dx < width and 0 <= y + dy < height:
            pixels.set_pixel(x + dx, y + dy, 0xff000000 | text_colour)

# ------------------------------------------------------------------------------
# PNG
# ------------------------------------------------------------------------------

# Drawn without smoothing, the picture has few colours and fits an indexed PNG
palette = {}
rows = bytearray()
for row in range(height):
    rows.append(0)
    for column in range(width):
        rows.append(palette.setdefault(pixels.pixel(column, row) & 0xffffff, len(palette)))
        if len(palette) > 256:
            fail("more than 256 colours in the picture")


def chunk(chunk_type, data):
    return struct.pack(">I", len(data)) + chunk_type + data + struct.pack(">I", zlib.crc32(chunk_type + data))


colours = b"".join(struct.pack(">I", colour)[1:] for colour in palette)
png = b"\x89PNG\r\n\x1a\n"
png += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
png += chunk(b"PLTE", colours)
png += chunk(b"IDAT", zlib.compress(bytes(rows), 9))
png += chunk(b"IEND", b"")
os.makedirs(os.path.dirname(target), exist_ok=True)
with open(target, "wb") as stream:
    stream.write(png)
for index, (_, title, _) in enumerate(bins):
    print(f"congestion picture: {title:<12} {counts[index]:7d} gcells")
print(f"congestion picture: wrote {target}, {width} x {height} pixels, {len(palette)} colours, {len(png) // 1024} kB")
