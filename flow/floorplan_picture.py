# ==============================================================================
# floorplan_picture.py  Floorplan PNG with units, macros, pins and straps
# ==============================================================================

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
target = os.environ["PICTURE_OUT"]


def fail(message):
    print(f"floorplan picture: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Units and colours
# ------------------------------------------------------------------------------

units = [
    ("figure input and buffer", ("u_fig_in", "u_fig_buf"), 0x2f6fc0),
    ("rasterizer",              ("u_raster",),             0xe89a1c),
    ("accumulator",             ("u_accum",),              0x2a9d5c),
    ("blur",                    ("u_blur",),               0xc0509a),
    ("splitter",                ("u_split",),              0x4fc0e8),
    ("reorder",                 ("u_reorder",),            0xd5482a),
    ("registers",               ("u_regs",),               0x8a6a20),
]
unit_of_prefix = {prefix: index for index, (_, prefixes, _) in enumerate(units) for prefix in prefixes}

other_colour  = 0xb4b4b4
macro_colour  = 0xf2f2ee
strap_colour  = 0xe0e0ea
pin_colour    = 0xb01818
text_colour   = 0x202020
die_colour    = 0x505050

# ------------------------------------------------------------------------------
# Cell sizes
# ------------------------------------------------------------------------------

lef_names = ["asap7sc7p5t_28_L_1x_220121a", "asap7sc7p5t_28_SL_1x_220121a",
             "fakeram_256x64", "fakeregfile_128x64", "fakeram7_256x32", "fakeram_256x128"]
sizes = {}
for name in lef_names:
    text = open(f"{platform}/lef/{name}.lef").read()
    for master, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.S | re.M):
        sizes[master] = (round(float(width) * 1000), round(float(height) * 1000))

# ------------------------------------------------------------------------------
# DEF reading
# ------------------------------------------------------------------------------

# Signal routing is skipped line by line, so that only places, ports, supply
# stripes and the cells on each net are kept
point_pattern   = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
stripe_pattern  = re.compile(r"(?:ROUTED|NEW)\s+(M[5-9])\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+(.*)")
ignored_pins    = {"CLK", "GCLK", "SE", "SI"}
section_headers = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")

die = None
components = {}
pins = []
straps = []
strap_layers = set()
nets = []

section = None
statement = ""
in_connections = False
with open(source) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue

        if section is None:
            if words[0] == "DIEAREA":
                corners = [(int(x), int(y)) for x, y in point_pattern.findall(line)]
                die = db.Box(corners[0][0], corners[0][1], corners[1][0], corners[1][1])
            elif words[0] in section_headers:
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue

        if section == "NETS":
            if words[0] == "-":
                nets.append([])
                in_connections = True
            if in_connections:
                head = line.split("+", 1)[0]
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    if instance != "PIN" and pin not in ignored_pins:
                        nets[-1].append(instance)
                if "+" in line or line.rstrip().endswith(";"):
                    in_connections = False
            continue

        if section == "SPECIALNETS":
            match = stripe_pattern.search(line)
            if match and int(match.group(2)) > 0:
                half = int(match.group(2)) // 2
                strap_layers.add(match.group(1))
                points = []
                for x, y in point_pattern.findall(match.group(3)):
                    previous = points[-1] if points else (None, None)
                    points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    box = db.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                    straps.append(box.enlarged(half, half) if x1 == x2 or y1 == y2 else box)
            continue

        statement += " " + line.strip()
        if not statement.endswith(";"):
            continue
        words = statement.split()
        statement = ""

        if section == "COMPONENTS":
            placed = [i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "FIRM")]
            if placed:
                i = placed[0]
                components[words[1]] = (words[2], int(words[i + 2]), int(words[i + 3]), words[i + 5])

        elif section == "PINS":
            placed = [i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "FIRM")]
            if "SPECIAL" not in words and placed:
                i = placed[0]
                pins.append((words[1], int(words[i + 2]), int(words[i + 3])))

if die is None:
    fail(f"no DIEAREA in {source}")
for name, found in (("COMPONENTS", components), ("PINS", pins), ("power straps on M5 to M9", straps), ("NETS", nets)):
    if not found:
        fail(f"no {name} read from {source}")

# ------------------------------------------------------------------------------
# Unit of each cell
# ------------------------------------------------------------------------------

def plain(name):
    return name.replace("\\", "")


def unit_by_name(name):
    return unit_of_prefix.get(re.split(r"[./\[]", plain(name), maxsplit=1)[0])


anonymous = re.compile(r"^_\d+_$")
unit_of = {}
kind = {}
for name, (master, _, _, _) in components.items():
    if master not in sizes:
        fail(f"no LEF size for {master} of {plain(name)}")
    if master.startswith("FILLER"):
        kind[name] = "filler"
    elif master.startswith(("fakeram", "fakeregfile")):
        kind[name] = "macro"
    elif unit_by_name(name) is not None:
        kind[name] = "unit"
    elif anonymous.match(name):
        kind[name] = "anonymous"
    else:
        kind[name] = "flow"
    if unit_by_name(name) is not None:
        unit_of[name] = unit_by_name(name)

# Synthesis names most gates by number alone. Each such gate takes the unit that
# most of its already known neighbours share, wave by wave out from the named
# registers and macros. Clock and scan pins and nets of more than 64 cells
# (reset, scan enable, test mode) carry no vote, since they cross every unit.
nets = [net for net in nets if 1 < len(net) <= 64]
nets_of = defaultdict(list)
for index, net in enumerate(nets):
    for name in net:
        nets_of[name].append(index)

frontier = {index for name in unit_of for index in nets_of[name]}
while frontier:
    candidates = {name for index in frontier for name in nets[index]
                  if name not in unit_of and kind.get(name) in ("anonymous", "flow")}
    chosen = {}
    for name in candidates:
        votes = Counter(unit_of[other] for index in nets_of[name] for other in nets[index] if other in unit_of)
        chosen[name] = max(sorted(votes), key=lambda unit: votes[unit])
    unit_of.update(chosen)
    frontier = {index for name in chosen for index in nets_of[name]}

unreached = [name for name in components if kind[name] == "anonymous" and name not in unit_of]
macros = sorted(name for name in components if kind[name] == "macro")
print(f"floorplan picture: {len(components)} cells, {len(macros)} macros, {len(pins)} pins, {len(straps)} strap pieces")
print(f"floorplan picture: {sum(k == 'anonymous' for k in kind.values())} gates named by number, "
      f"{len(unreached)} of them in no unit")
for index, (title, _, _) in enumerate(units):
    count = sum(1 for name in components if unit_of.get(name) == index and kind[name] in ("unit", "anonymous"))
    print(f"floorplan picture: {title:<24} {count:6d} cells")
    if count == 0:
        fail(f"no cell of the {title} ({', '.join(units[index][1])})")
if not macros:
    fail("no SRAM macro")
if len(unreached) > 0.02 * len(components):
    fail("more than 2% of the gates are in no unit")

# ------------------------------------------------------------------------------
# Shapes of the picture
# ------------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("floorplan")


def layer(number):
    return top.shapes(layout.layer(number, 0))


unit_layers  = [layer(10 + index) for index in range(len(units))]
other_layer  = layer(20)
macro_layer  = layer(30)
frame_layer  = layer(31)
strap_layer  = layer(40)
pin_layer    = layer(50)
die_layer    = layer(60)


def outline(master, x, y, orient):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


# Cells
for name, place in components.items():
    box = outline(*place)
    if kind[name] == "macro":
        macro_layer.insert(box)
        frame_layer.insert(box)
    elif kind[name] in ("unit", "anonymous") and name in unit_of:
        unit_layers[unit_of[name]].insert(box)
    elif kind[name] != "filler":
        other_layer.insert(box)

# Straps and outline
for box in straps:
    strap_layer.insert(box & die)
die_layer.insert(die)

# Port pins
tick = 1600
pin_edges = {}
for name, x, y in pins:
    distances = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
    edge = min(distances, key=distances.get)
    pin_edges.setdefault(edge, []).append((name, x, y))
    if edge == "west":
        pin_layer.insert(db.Box(die.left - tick, y - 120, die.left, y + 120))
    elif edge == "east":
        pin_layer.insert(db.Box(die.right, y - 120, die.right + tick, y + 120))
    elif edge == "south":
        pin_layer.insert(db.Box(x - 120, die.bottom - tick, x + 120, die.bottom))
    else:
        pin_layer.insert(db.Box(x - 120, die.top, x + 120, die.top + tick))

# Picture frame
label_room = 3600
legend_rows = 3
legend_pitch = 4400
scene = die.enlarged(tick + label_room, tick + label_room)
scene = scene + db.Point(scene.left, scene.bottom - legend_rows * legend_pitch - 1000)

width = 800
height = round(width * scene.height() / scene.width())
scale = width / scene.width()


def pixel(point):
    return (round((point.x - scene.left) * scale), round((scene.top - point.y) * scale))


# ------------------------------------------------------------------------------
# Labels
# ------------------------------------------------------------------------------

# KLayout's vector font has capitals only, and its screen font does not turn.
# Each label is therefore drawn once in the screen font on its own, and its
# pixels are copied into the picture, turned where it runs up a tall macro or
# along the west and east edges.
label_layout = db.Layout()
label_cell = label_layout.create_cell("label")
label_layer = label_layout.layer(1, 0)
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


# The screen font marks each text's origin with a dot. The text is put a few
# pixels above its origin, and the lowest row that holds only that dot is
# dropped. Every label is centred on the rows of a full cell ("[Ag]"), so
# that lines with and without descenders keep one pitch.
def glyph_pixels(string, centre_row=None):
    label_cell.clear()
    label_cell.shapes(label_layout.layer(2, 0)).insert(db.Box(-400000, -10000, 400000, 40000))
    span_x, span_y = 600, 30
    text = db.Text(string, db.Trans(round(-span_x / 2 + 4) * 1000, 2000))
    text.halign = db.Text.HAlignLeft
    text.valign = db.Text.VAlignBottom
    label_cell.shapes(label_layer).insert(text)
    field = db.DBox(-span_x / 2, 0, span_x / 2, span_y)
    buffer = label_view.get_pixels_with_options(span_x, span_y, 0, 1, 0.0, field)
    lit = [(x, y) for y in range(span_y) for x in range(span_x) if buffer.pixel(x, y) & 0xffffff != 0xffffff]
    if len(lit) < 2:
        fail(f"the label '{string}' draws no pixel")
    lowest = max(y for _, y in lit)
    if sum(1 for _, y in lit if y >= lowest - 2) == 1:
        lit = [(x, y) for x, y in lit if y != lowest]
    if centre_row is None:
        centre_row = (min(y for _, y in lit) + max(y for _, y in lit)) // 2
    centre_column = (min(x for x, _ in lit) + max(x for x, _ in lit)) // 2
    return [(x - centre_column, y - centre_row) for x, y in lit], centre_row


reference, reference_row = glyph_pixels("[Ag]")
cell_height = max(y for _, y in reference) - min(y for _, y in reference) + 1


def label_pixels(string):
    return glyph_pixels(string, reference_row)[0]


# (string, anchor, turned, left aligned)
labels = []

# Macros are named by their SRAM wrapper, one level of hierarchy a line, turned
# along a tall macro. The leaf u_macro inside every wrapper is left out, so
# that two lines fit across the 8.36 um of a register file.
for name in macros:
    box = outline(*components[name])
    lines = plain(name).split(".")
    if lines[-1] == "u_macro":
        lines = lines[:-1]
    turned = box.height() > box.width()
    left, top_row = pixel(db.Point(box.left, box.top))
    right, bottom_row = pixel(db.Point(box.right, box.bottom))
    across, along = (right - left, bottom_row - top_row) if turned else (bottom_row - top_row, right - left)
    longest = max(max(x for x, _ in label_pixels(line)) - min(x for x, _ in label_pixels(line)) + 1 for line in lines)
    if len(lines) * cell_height > across - 2 or longest > along - 4:
        fail(f"the name of {plain(name)} does not fit on the macro")
    for number, line in enumerate(lines):
        offset = round((number - (len(lines) - 1) / 2) * cell_height)
        centre = ((left + right) // 2 + offset, (top_row + bottom_row) // 2) if turned else \
                 ((left + right) // 2, (top_row + bottom_row) // 2 + offset)
        labels.append((line, centre, turned, False))

# Pin groups by edge. A family of ports (fig_, link_, reg_, scan_) is named by
# its prefix, a lone port by its full name.
ports = {re.sub(r"\[.*", "", name) for name, _, _ in pins}
families = Counter(port.split("_")[0] for port in ports if "_" in port)
for edge, members in pin_edges.items():
    groups = Counter()
    for name, _, _ in members:
        port = re.sub(r"\[.*", "", name)
        prefix = port.split("_")[0]
        groups[prefix + "_" if families[prefix] > 1 else port] += 1
    string = "  ".join(sorted(groups, key=lambda group: (-groups[group], group)))
    along = [y if edge in ("west", "east") else x for _, x, y in members]
    middle = (min(along) + max(along)) // 2
    gap = tick + label_room // 2
    anchor = {"west":  db.Point(die.left - gap, middle),
              "east":  db.Point(die.right + gap, middle),
              "south": db.Point(die.center().x, die.bottom - gap),
              "north": db.Point(middle, die.top + gap)}[edge]
    labels.append((string, pixel(anchor), edge in ("west", "east"), False))

# Legend
entries = [(title, [unit_layers[index]]) for index, (title, _, _) in enumerate(units)]
entries += [("clock tree, repair, taps", [other_layer]), ("SRAM, named by wrapper", [macro_layer, frame_layer]),
            ("port pins", [pin_layer]), (f"power straps, {' and '.join(sorted(strap_layers))}", [strap_layer])]
columns = (len(entries) + legend_rows - 1) // legend_rows
swatch = 2400
spacing = 1000
text_widths = [max(x for x, _ in label_pixels(title)) - min(x for x, _ in label_pixels(title)) + 1
               for title, _ in entries]
column_widths = [max(text_widths[column::columns]) / scale + swatch + 3.5 * spacing for column in range(columns)]
if sum(column_widths) > scene.width():
    fail("the legend is wider than the picture")
left = scene.left + spacing
for number, (title, shapes) in enumerate(entries):
    column = number % columns
    x = round(left + sum(column_widths[:column]))
    y = die.bottom - tick - label_room - legend_pitch // 2 - (number // columns) * legend_pitch
    for layer_shapes in shapes:
        layer_shapes.insert(db.Box(x, y - swatch // 2, x + swatch, y + swatch // 2))
    labels.append((title, pixel(db.Point(x + swatch + spacing, y)), False, True))

# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

view = lay.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()

# Later entries are drawn over earlier ones. The straps lie under the cells and
# show in the channels and over the macros.
styles = [(30, macro_colour, 0), (40, strap_colour, 0), (20, other_colour, 0)]
styles += [(10 + index, colour, 0) for index, (_, _, colour) in enumerate(units)]
styles += [(31, die_colour, 1), (60, die_colour, 1), (50, pin_colour, 0)]
for number, colour, pattern in styles:
    properties = lay.LayerProperties()
    properties.source = f"{number}/0"
    properties.fill_color = properties.frame_color = colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

pixels = view.get_pixels_with_options(width, height, 0, 1, 0.0, db.CplxTrans(layout.dbu) * scene)

for string, (x, y), turned, left_aligned in labels:
    lit = label_pixels(string)
    if left_aligned:
        x -= min(dx for dx, _ in lit)
    for dx, dy in lit:
        column, row = (x + dy, y - dx) if turned else (x + dx, y + dy)
        if 0 <= column < width and 0 <= row < height:
            pixels.set_pixel(column, row, 0xff000000 | text_colour)

# ------------------------------------------------------------------------------
# Indexed PNG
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
print(f"floorplan picture: wrote {target}, {width} x {height} pixels, {len(palette)} colours, {len(png) // 1024} kB")
