# ==============================================================================
# path_picture.py  PNG of the worst timing path on the layout
# ==============================================================================

import math
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay


def fail(message):
    print(f"path picture: {message}")
    sys.exit(1)


def setting(name, default=None):
    value = os.environ.get(name, default)
    if not value:
        fail(f"{name} is not set")
    return value


platform = setting("PLATFORM_DIR")
source = setting("PICTURE_IN")
report = setting("PICTURE_PATHS")
target = setting("PICTURE_OUT")
zoom_target = os.environ.get("PICTURE_ZOOM_OUT", "")
group = setting("PICTURE_GROUP", "clk")
count = setting("PICTURE_COUNT", "3")
if not count.isdigit() or int(count) < 1:
    fail(f"PICTURE_COUNT must be a whole number from 1, not '{count}'")
count = int(count)

# A failed run leaves no picture of an earlier run behind
for output in (target, zoom_target):
    if output and os.path.exists(output):
        os.remove(output)

# ------------------------------------------------------------------------------
# Colours and sizes
# ------------------------------------------------------------------------------

density_colours = [0xf4f4f4, 0xeaeaea, 0xdfdfdf, 0xd3d3d3, 0xc6c6c6]
cell_colour     = 0xeaeaea
cell_frame      = 0xc4c4c4
macro_colour    = 0xdfe3ee
macro_frame     = 0x8088a0
die_colour      = 0x505050
worst_colour    = 0xd01c1c
next_colour     = 0xee9090
start_colour    = 0x10903a
end_colour      = 0x1f4fd0
leader_colour   = 0x505050
text_colour     = 0x202020
white           = 0xffffff

width           = 1000     # pixels
zoom_margin     = 20000    # nm around the worst path
density_bin     = 2160     # nm, eight rows
marker_size     = 6        # pixels, least side of a path cell
font_size       = 1        # screen font, 9 pixels a character
line_pitch      = 18       # pixels between legend lines

# ------------------------------------------------------------------------------
# Cell sizes
# ------------------------------------------------------------------------------

lef_names = ["asap7sc7p5t_28_L_1x_220121a", "asap7sc7p5t_28_SL_1x_220121a",
             "fakeram_256x64", "fakeregfile_128x64", "fakeram7_256x32", "fakeram_256x128"]
sizes = {}
for name in lef_names:
    try:
        with open(f"{platform}/lef/{name}.lef") as stream:
            text = stream.read()
    except OSError as error:
        fail(f"the LEF cannot be read: {error}")
    for master, size_x, size_y in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.S | re.M):
        sizes[master] = (round(float(size_x) * 1000), round(float(size_y) * 1000))


# The DEF escapes brackets and dollars in names, the timing report does not
def plain(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# Timing paths
# ------------------------------------------------------------------------------

# Only the data arrival part of a path is read. Every line there is either a
# pin with its cell ("in" or "out" for a port, "net" for a net), or one of the
# clock and delay lines, which have no place on the layout.
pin_pattern   = re.compile(r"^[\s\d.\-]*[\^v]\s+(\S+)\s+\(([^()\s]+)\)\s*$")
number_prefix = re.compile(r"^[\s\d.\-]*(?:[\^v]\s+)?")
quiet_lines   = ("clock ", "input external delay", "output external delay", "time borrowed")
slack_pattern = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack\s+\((?:MET|VIOLATED)\)")

try:
    with open(report) as stream:
        lines = stream.read().splitlines()
except (OSError, UnicodeDecodeError) as error:
    fail(f"the timing report cannot be read: {error}")

paths = []
path = None
in_data = False
for number, line in enumerate(lines, 1):
    words = line.split()
    if line.startswith("Startpoint:") and len(words) > 1:
        path = {"start": words[1], "end": None, "group": None, "slack": None, "nodes": [], "line": number}
        paths.append(path)
        in_data = False
        continue
    if path is None:
        continue

    if line.startswith("Endpoint:") and len(words) > 1:
        path["end"] = words[1]
    elif line.startswith("Path Group:"):
        path["group"] = line.split(":", 1)[1].strip()
    elif words[-1:] == ["Description"]:
        in_data = True
    elif in_data:
        rest = number_prefix.sub("", line)
        match = pin_pattern.match(line)
        if not rest:
            continue
        if rest.startswith("data arrival time"):
            in_data = False
        elif match:
            name, kind = match.groups()
            if kind == "net":
                continue
            if kind in ("in", "out"):
                node = ("port", plain(name), kind)
            elif "/" in name:
                node = ("cell", plain(name.rsplit("/", 1)[0]), kind)
            else:
                fail(f"{report} line {number} names no pin: {line.strip()}")
            if not path["nodes"] or path["nodes"][-1][:2] != node[:2]:
                path["nodes"].append(node)
        elif not rest.startswith(quiet_lines):
            fail(f"{report} line {number} is not understood: {line.strip()}")
    else:
        match = slack_pattern.match(line)
        if match:
            path["slack"] = match.group(1)

for path in paths:
    for field in ("end", "group", "slack"):
        if path[field] is None:
            fail(f"the path at {report} line {path['line']} has no {field}")
    if not path["nodes"]:
        fail(f"the path at {report} line {path['line']} lists no pin")

chosen = [path for path in paths if path["group"] == group]
if not chosen:
    found = sorted({path["group"] for path in paths})
    fail(f"no path of group '{group}' in {report} (groups: {', '.join(found) or 'none'})")
print(f"path picture: {len(paths)} paths in {report}, {len(chosen)} of group {group}, "
      f"{min(count, len(chosen))} drawn")
chosen = chosen[:count]
worst = chosen[0]

# ------------------------------------------------------------------------------
# DEF reading
# ------------------------------------------------------------------------------

# Reading stops at the end of the pins, since no routing is drawn
point_pattern = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
die = None
per_um = None
components = {}
pins = {}
ended = set()
section = None
statement = ""
try:
    with open(source) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue

            if section is None:
                if words[0] == "UNITS" and len(words) > 3 and words[3].isdigit():
                    per_um = int(words[3])
                elif words[0] == "DIEAREA":
                    corners = [(int(x), int(y)) for x, y in point_pattern.findall(line)]
                    if len(corners) >= 2:
                        die = (min(x for x, _ in corners), min(y for _, y in corners),
                               max(x for x, _ in corners), max(y for _, y in corners))
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                ended.add(section)
                section = None
                if ended == {"COMPONENTS", "PINS"}:
                    break
                continue

            statement += " " + line.strip()
            if not statement.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if words[0] != "-" or len(words) < 3:
                continue
            placed = [i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "FIRM", "COVER")]
            place = None
            if placed and len(words) > placed[0] + 5:
                i = placed[0]
                place = (int(words[i + 2]), int(words[i + 3]), words[i + 5])
            if section == "COMPONENTS":
                components[plain(words[1])] = (words[2], place)
            else:
                pins[plain(words[1])] = place
except (OSError, UnicodeDecodeError, ValueError) as error:
    fail(f"the DEF cannot be read: {error}")

if die is None or per_um is None:
    fail(f"the DEF cannot be read: no DIEAREA or UNITS in {source}")
for name in ("COMPONENTS", "PINS"):
    if name not in ended:
        fail(f"the DEF cannot be read: {source} has no END {name}")
if not components:
    fail(f"the DEF cannot be read: no component in {source}")


def nm(value):
    return round(value * 1000 / per_um)


die = db.Box(*[nm(value) for value in die])


def outline(master, place):
    x, y, orient = place
    size_x, size_y = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    return db.Box(nm(x), nm(y), nm(x) + size_x, nm(y) + size_y)


cells = []
macros = []
for name, (master, place) in components.items():
    if master not in sizes:
        fail(f"no LEF size for {master} of {name}")
    if place is None or master.startswith("FILLER"):
        continue
    if master.startswith(("fakeram", "fakeregfile")):
        macros.append((name, outline(master, place)))
    else:
        cells.append(outline(master, place))
macro_places = {(box.left, box.bottom, box.right, box.top) for _, box in macros}
print(f"path picture: {len(components)} components, {len(cells)} cells and {len(macros)} macros drawn from {source}")

# ------------------------------------------------------------------------------
# Path places
# ------------------------------------------------------------------------------

def place_of(node, path):
    kind, name, master = node
    where = f"of the path at {report} line {path['line']}"
    if kind == "port":
        if pins.get(name) is None:
            fail(f"port {name} {where} is not placed in {source}")
        x, y, _ = pins[name]
        return db.Box(nm(x), nm(y), nm(x), nm(y))
    if name not in components:
        fail(f"instance {name} {where} is not in {source}")
    def_master, place = components[name]
    if place is None:
        fail(f"instance {name} {where} is not placed in {source}")
    if def_master != master:
        fail(f"instance {name} {where} is a {master} in the report but a {def_master} in the DEF")
    return outline(def_master, place)


# A line meets an SRAM at the edge nearest its neighbour on the path, where
# its pins are, and meets every other cell at its centre
def anchors(boxes):
    points = []
    for index, box in enumerate(boxes):
        point = box.center()
        if (box.left, box.bottom, box.right, box.top) in macro_places and len(boxes) > 1:
            other = boxes[index - 1 if index else 1].center()
            point = db.Point(min(max(other.x, box.left), box.right), min(max(other.y, box.bottom), box.top))
        points.append(point)
    return points


for path in chosen:
    path["boxes"] = [place_of(node, path) for node in path["nodes"]]
    path["anchors"] = anchors(path["boxes"])

bound = db.Box()
for box in worst["boxes"]:
    bound += box
print(f"path picture: worst path of {group} from {worst['start']} to {worst['end']}, "
      f"slack {worst['slack']}, {len(worst['nodes'])} places")


def um(value):
    return f"{value / 1000:.1f}"


bound_text = (f"box ({um(bound.left)}, {um(bound.bottom)}) to ({um(bound.right)}, {um(bound.top)}) um, "
              f"{um(bound.width())} x {um(bound.height())} um")

# ------------------------------------------------------------------------------
# Text
# ------------------------------------------------------------------------------

# Each string is drawn once in the screen font on a view of its own, and its
# pixels are copied into the picture. The font marks the text origin with a
# dot, which an empty string draws alone and which is taken off every string.
text_layout = db.Layout()
text_cell = text_layout.create_cell("text")
text_layer = text_layout.layer(1, 0)
text_view = lay.LayoutView()
text_view.show_layout(text_layout, False)
text_view.max_hier()
text_view.set_config("background-color", "#ffffff")
text_view.set_config("grid-visible", "false")
text_view.set_config("text-color", "#000000")
text_view.set_config("default-font-size", str(font_size))
text_view.clear_layers()
properties = lay.LayerProperties()
properties.source = "1/0"
text_view.insert_layer(text_view.end_layers(), properties)


def raw_pixels(string):
    text_cell.clear()
    text_cell.shapes(text_layout.layer(2, 0)).insert(db.Box(-10000, -10000, 3100000, 60000))
    text = db.Text(string, db.Trans(4000, 4000))
    text.halign = db.Text.HAlignLeft
    text.valign = db.Text.VAlignBottom
    text_cell.shapes(text_layer).insert(text)
    buffer = text_view.get_pixels_with_options(3000, 40, 0, 1, 0.0, db.DBox(0, 0, 3000, 40))
    return {(x, y) for y in range(40) for x in range(3000) if buffer.pixel(x, y) & 0xffffff != 0xffffff}


origin_dot = raw_pixels("")
reference = raw_pixels("[Ag]") - origin_dot
reference_row = (min(y for _, y in reference) + max(y for _, y in reference)) // 2
line_height = max(y for _, y in reference) - min(y for _, y in reference) + 1
text_cache = {}


# Pixels relative to the left end and the middle row of the line
def text_pixels(string):
    if string not in text_cache:
        lit = raw_pixels(string) - origin_dot
        if not lit:
            fail(f"the text '{string}' draws no pixel")
        if max(x for x, _ in lit) > 2990:
            fail(f"the text '{string}' is too long")
        text_cache[string] = [(x - 4, y - reference_row) for x, y in lit]
    return text_cache[string]


def text_width(string):
    return max(x for x, _ in text_pixels(string)) + 1


def text_rows(string):
    rows = [y for _, y in text_pixels(string)]
    return min(rows), max(rows)


# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

# Cell density over the whole die, in bins of eight rows square, each shown as
# the mean of itself and its neighbours to calm the pattern
columns = math.ceil(die.width() / density_bin)
rows = math.ceil(die.height() / density_bin)
density = [[0] * columns for _ in range(rows)]
for box in cells:
    for row in range(max(0, (box.bottom - die.bottom) // density_bin),
                     min(rows, (box.top - 1 - die.bottom) // density_bin + 1)):
        low = die.bottom + row * density_bin
        overlap_y = min(box.top, low + density_bin) - max(box.bottom, low)
        for column in range(max(0, (box.left - die.left) // density_bin),
                            min(columns, (box.right - 1 - die.left) // density_bin + 1)):
            low = die.left + column * density_bin
            overlap_x = min(box.right, low + density_bin) - max(box.left, low)
            if overlap_x > 0 and overlap_y > 0:
                density[row][column] += overlap_x * overlap_y


def picture(scene, output, zoomed):
    height = round(width * scene.height() / scene.width())
    scale = width / scene.width()

    def pixel(point):
        return (round((point.x - scene.left) * scale), round((scene.top - point.y) * scale))

    def from_pixels(left, top, right, bottom):
        return db.Box(round(scene.left + left / scale), round(scene.top - bottom / scale),
                      round(scene.left + right / scale), round(scene.top - top / scale))

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("path")
    styles = []

    # Later layers are drawn over earlier ones
    def layer(fill, frame=None, hollow=False):
        styles.append((len(styles) + 1, fill, fill if frame is None else frame, 1 if hollow else 0))
        return top.shapes(layout.layer(len(styles), 0))

    def marker(box):
        least = marker_size / scale
        return box.enlarged(round(max(0, least - box.width()) / 2), round(max(0, least - box.height()) / 2))

    # An SRAM on the path is framed rather than filled, so that its name stays
    def mark(shapes, box):
        if (box.left, box.bottom, box.right, box.top) in macro_places:
            shapes.insert(db.Region(box) - db.Region(box.enlarged(-round(3 / scale), -round(3 / scale))))
        else:
            shapes.insert(marker(box))

    # Cells, as a density over the die or as outlines in a zoom
    if zoomed:
        shapes = layer(cell_colour, cell_frame)
        for box in cells:
            if box.overlaps(scene):
                shapes.insert(box)
    else:
        density_layers = [layer(colour) for colour in density_colours]
        for row in range(rows):
            for column in range(columns):
                if density[row][column]:
                    around = [density[near_row][near_column]
                              for near_row in range(max(0, row - 1), min(rows, row + 2))
                              for near_column in range(max(0, column - 1), min(columns, column + 2))]
                    mean = sum(around) / len(around) / density_bin ** 2
                    level = min(len(density_colours) - 1, int(mean * len(density_colours)))
                    left = die.left + column * density_bin
                    bottom = die.bottom + row * density_bin
                    box = db.Box(left, bottom, left + density_bin, bottom + density_bin) & die
                    density_layers[level].insert(box)

    macro_layer = layer(macro_colour, macro_frame)
    for _, box in macros:
        macro_layer.insert(box)
    layer(die_colour, hollow=True).insert(die)

    # Next paths under the worst one
    segment_layer = layer(next_colour)
    marker_layer = layer(next_colour)
    for path in reversed(chosen[1:]):
        centres = path["anchors"]
        for first, second in zip(centres, centres[1:]):
            if first != second:
                segment_layer.insert(db.Path([first, second], round(2 / scale), 0, 0, True))
        for box in path["boxes"]:
            mark(marker_layer, box)

    # Numbers of the worst path. Each tag takes the nearest free spot around its
    # cell, stepping outwards, so that cells a few tracks apart keep their own
    # readable number and a leader line.
    markers = [marker(box) for box in worst["boxes"]]
    taken = []
    for box in markers:
        if (box.left, box.bottom, box.right, box.top) in macro_places:
            continue
        left, top_row = pixel(db.Point(box.left, box.top))
        right, bottom_row = pixel(db.Point(box.right, box.bottom))
        taken.append((left - 1, top_row - 1, right + 1, bottom_row + 1))
    tags = []
    pixel_centres = [pixel(point) for point in worst["anchors"]]
    for number, box in enumerate(markers, 1):
        string = str(number)
        low, high = text_rows(string)
        tag_width = text_width(string) + 5
        tag_height = high - low + 6
        centre_x, centre_y = pixel_centres[number - 1]
        near = [(x, y) for x, y in pixel_centres if abs(x - centre_x) < 80 and abs(y - centre_y) < 80]
        middle_x = sum(x for x, _ in near) / len(near)
        middle_y = sum(y for _, y in near) / len(near)
        directions = sorted([(0, -1), (1, -1), (1, 0), (1, 1), (0, 1), (-1, 1), (-1, 0), (-1, -1)],
                            key=lambda step: -(step[0] * (centre_x - middle_x) + step[1] * (centre_y - middle_y))
                            / math.hypot(*step))
        start = max(tag_width, tag_height) // 2 + marker_size
        spot = None
        for radius in range(start, start + 240, 3):
            for step_x, step_y in directions:
                left = centre_x + step_x * radius - tag_width // 2
                top_row = centre_y + step_y * radius - tag_height // 2
                candidate = (left, top_row, left + tag_width, top_row + tag_height)
                inside = candidate[0] >= 1 and candidate[1] >= 1 and candidate[2] < width - 1 and candidate[3] < height - 1
                if inside and not any(candidate[0] <= other[2] and other[0] <= candidate[2] and
                                      candidate[1] <= other[3] and other[1] <= candidate[3] for other in taken):
                    spot = candidate
                    break
            if spot:
                break
        if spot is None:
            fail(f"no room for the number {number} in {output}")
        taken.append(spot)
        tags.append((string, spot, (centre_x, centre_y)))

    leader_layer = layer(leader_colour)
    for _, (left, top_row, right, bottom_row), centre in tags:
        tag_centre = ((left + right) // 2, (top_row + bottom_row) // 2)
        ends = [from_pixels(x, y, x, y).center() for x, y in (centre, tag_centre)]
        leader_layer.insert(db.Path(ends, round(1 / scale)))

    # Worst path
    segment_layer = layer(worst_colour)
    marker_layer = layer(worst_colour)
    centres = worst["anchors"]
    for first, second in zip(centres, centres[1:]):
        if first != second:
            segment_layer.insert(db.Path([first, second], round(3 / scale), 0, 0, True))
    for box in markers:
        mark(marker_layer, box)

    # Start and end rings, the end one wider where a path ends on its own start
    for box, colour, gap in ((markers[0], start_colour, 2), (markers[-1], end_colour, 2 if len(markers) > 1 else 6)):
        inner = box.enlarged(round(gap / scale), round(gap / scale))
        outer = inner.enlarged(round(3 / scale), round(3 / scale))
        layer(colour).insert(db.Region(outer) - db.Region(inner))

    # Drawing
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.clear_layers()
    for number, fill, frame, pattern in styles:
        properties = lay.LayerProperties()
        properties.source = f"{number}/0"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    buffer = view.get_pixels_with_options(width, height, 0, 1, 0.0, db.CplxTrans(layout.dbu) * scene)
    canvas = [[buffer.pixel(x, y) & 0xffffff for x in range(width)] for y in range(height)]

    def write_text(string, x, y, colour=text_colour, turned=False):
        for dx, dy in text_pixels(string):
            column, row = (x + dy, y - dx) if turned else (x + dx, y + dy)
            if 0 <= column < width and 0 <= row < len(canvas):
                canvas[row][column] = colour

    def fill(left, top_row, right, bottom_row, colour):
        for row in range(max(0, top_row), min(len(canvas), bottom_row)):
            for column in range(max(0, left), min(width, right)):
                canvas[row][column] = colour

    # Macros are named by their SRAM wrapper, one level a line, along a tall
    # macro. A macro cut by the frame of a zoom is named in its visible part.
    for name, box in macros:
        visible = box & scene
        if visible.empty():
            continue
        lines = name.split(".")
        if lines[-1] == "u_macro":
            lines = lines[:-1]
        left, top_row = pixel(db.Point(visible.left, visible.top))
        right, bottom_row = pixel(db.Point(visible.right, visible.bottom))
        turned = bottom_row - top_row > right - left
        across, along = (right - left, bottom_row - top_row) if turned else (bottom_row - top_row, right - left)
        longest = max(text_width(line) for line in lines)
        if len(lines) * line_height > across - 4 or longest > along - 6:
            print(f"path picture: the name of {name} does not fit in {output}")
            continue
        for number, line in enumerate(lines):
            offset = round((number - (len(lines) - 1) / 2) * line_height)
            half = text_width(line) // 2
            if turned:
                write_text(line, (left + right) // 2 + offset, (top_row + bottom_row) // 2 + half, turned=True)
            else:
                write_text(line, (left + right) // 2 - half, (top_row + bottom_row) // 2 + offset)

    # Number tags over the macro names
    for string, (left, top_row, right, bottom_row), _ in tags:
        fill(left, top_row, right + 1, bottom_row + 1, worst_colour)
        fill(left + 1, top_row + 1, right, bottom_row, white)
        low, high = text_rows(string)
        write_text(string, (left + right + 1 - text_width(string)) // 2, (top_row + bottom_row + 1) // 2 - (low + high) // 2)

    # Legend
    entries = [("worst path, numbered", worst_colour, False)]
    if len(chosen) > 1:
        others = "next path" if len(chosen) == 2 else f"next {len(chosen) - 1} paths"
        entries.append((f"{others} of the group", next_colour, False))
    entries += [("start", start_colour, True), ("end", end_colour, True), ("SRAM", macro_colour, False)]
    entries.append(("cells" if zoomed else "cell density", density_colours[2], False))
    fields = [f"group {group}", f"slack {worst['slack']} ps", f"start {worst['start']}",
              f"end {worst['end']}", bound_text]
    if zoomed:
        fields.append(f"shown with {zoom_margin // 1000} um around it")
    lines = [""]
    for field in fields:
        if text_width(field) > width - 20:
            fail(f"'{field}' is wider than {output}")
        joined = f"{lines[-1]}    {field}" if lines[-1] else field
        if text_width(joined) <= width - 20:
            lines[-1] = joined
        else:
            lines.append(field)
    # Scale bar of a round length near 100 pixels, after the keys or on a row
    # of its own where they leave no room
    length = min((1, 2, 5, 10, 20, 50, 100), key=lambda value: abs(value * 1000 * scale - 100))
    bar = round(length * 1000 * scale)
    keys = 10 + sum(22 + text_width(title) + 24 for title, _, _ in entries)
    bar_row = 0 if keys + bar + 60 <= width else 1
    if keys > width or 10 + bar + 60 > width:
        fail(f"the legend is wider than {output}")
    legend_height = (len(lines) + 1 + bar_row) * line_pitch + 14
    canvas += [[white] * width for _ in range(legend_height)]

    x = 10
    y = height + 6 + line_pitch // 2
    for title, colour, hollow in entries:
        fill(x, y - 6, x + 16, y + 6, colour)
        if hollow:
            fill(x + 3, y - 3, x + 13, y + 3, white)
        write_text(title, x + 22, y)
        x += 22 + text_width(title) + 24
    if bar_row:
        x = 10
        y += line_pitch
    fill(x, y - 1, x + bar, y + 1, text_colour)
    fill(x, y - 5, x + 2, y + 5, text_colour)
    fill(x + bar - 2, y - 5, x + bar, y + 5, text_colour)
    write_text(f"{length} um", x + bar + 8, y)

    for number, line in enumerate(lines, 1):
        write_text(line, 10, y + number * line_pitch)

    # RGB PNG
    data = b"".join(b"\x00" + b"".join(struct.pack(">I", colour)[1:] for colour in row) for row in canvas)

    def chunk(kind, content):
        return struct.pack(">I", len(content)) + kind + content + struct.pack(">I", zlib.crc32(kind + content))

    png = b"\x89PNG\r\n\x1a\n"
    png += chunk(b"IHDR", struct.pack(">IIBBBBB", width, len(canvas), 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(data, 9))
    png += chunk(b"IEND", b"")
    if os.path.dirname(output):
        os.makedirs(os.path.dirname(output), exist_ok=True)
    with open(output, "wb") as stream:
        stream.write(png)
    print(f"path picture: wrote {output}, {width} x {len(canvas)} pixels")


picture(die.enlarged(4000, 4000), target, False)

# The zoom is widened to lie between square and twice as wide as high, so that
# a long thin path still gives a picture of usable height
if zoom_target:
    zoom = bound.enlarged(zoom_margin, zoom_margin)
    if zoom.height() < zoom.width() / 2:
        zoom = zoom.enlarged(0, (zoom.width() // 2 - zoom.height()) // 2)
    elif zoom.width() < zoom.height():
        zoom = zoom.enlarged((zoom.height() - zoom.width()) // 2, 0)
    picture(zoom, zoom_target, True)
