# ==============================================================================
# spare_picture.py  PNG of the spare cells, and of an ECO's rewiring
# ==============================================================================

import os
import re
import struct
import sys
import zlib

platform = os.environ["PLATFORM_DIR"]
source = os.environ["PICTURE_IN"]
target = os.environ["PICTURE_OUT"]
prefix = os.environ.get("PICTURE_PREFIX", "spare_")

# With a list of changed nets and the ECO's edits, the nets' wires are drawn
# and the spares that the edits connect are marked as used
changed_list = os.environ.get("PICTURE_NETS", "")
edit_list = os.environ.get("PICTURE_EDITS", "")

scale = 5            # pixels per um
margin = 20          # pixels around the die
reach = 20.0         # um along the axes around each cluster

cell_colour = (215, 215, 215)
macro_colour = (150, 150, 160)
reach_colour = (235, 242, 252)
spare_colour = (40, 90, 200)
used_colour = (210, 30, 30)
die_colour = (60, 60, 60)
layer_colours = {"M1": (120, 120, 120), "M2": (0, 150, 0), "M3": (200, 120, 0),
                 "M4": (160, 0, 160), "M5": (0, 150, 170)}


def fail(message):
    print(f"spare picture: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

sizes = {}
for name in ["asap7sc7p5t_28_L_1x_220121a", "asap7sc7p5t_28_SL_1x_220121a",
             "fakeram_256x64", "fakeregfile_128x64", "fakeram7_256x32", "fakeram_256x128"]:
    text = open(f"{platform}/lef/{name}.lef").read()
    for master, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.S | re.M):
        sizes[master] = (float(width), float(height))

text = open(source).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
area = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M)
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
if not (units and area and components and nets):
    fail(f"{source} lacks its units, die, components or nets")
per_um = float(units.group(1))
die_width = int(area.group(3)) / per_um
die_height = int(area.group(4)) / per_um

cells = []
for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?(?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components.group(1), re.M):
    if master.startswith(("FILLER", "TAPCELL")):
        continue
    if master not in sizes:
        fail(f"no size for {master}")
    cells.append((name, master, int(x) / per_um, int(y) / per_um))
spares = [cell for cell in cells if cell[0].startswith(prefix)]
if not spares:
    fail(f"no cell of {source} starts with {prefix}")

changed = set()
used = set()
if changed_list:
    changed = {line.split()[0] for line in open(changed_list) if line.strip() and not line.startswith("#")}
    if not changed:
        fail(f"{changed_list} names no net")
    if not edit_list:
        fail("changed nets need the edits that name the used spares")
    used = {line.split()[1] for line in open(edit_list) if line.startswith("connect") and line.split()[1].startswith(prefix)}
    if not used:
        fail(f"{edit_list} connects no spare")

# Changed nets: their wire segments by layer
segments = []
found = set()
for entry in re.split(r"^\s*- ", nets.group(1), flags=re.M)[1:]:
    name = entry.split()[0]
    if name not in changed:
        continue
    found.add(name)
    for part in re.split(r"\+ ROUTED|NEW", entry)[1:]:
        fields = part.split()
        if not fields or fields[0] not in layer_colours:
            continue
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", part)
        previous = None
        for x, y in points:
            x = previous[0] if x == "*" else int(x) / per_um
            y = previous[1] if y == "*" else int(y) / per_um
            if previous is not None:
                segments.append((fields[0], previous, (x, y)))
            previous = (x, y)
missing = changed - found
if missing:
    fail(f"changed nets not in {source}: {' '.join(sorted(missing)[:5])}")

# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

width = int(die_width * scale) + 2 * margin
height = int(die_height * scale) + 2 * margin
pixels = [bytearray([255] * (3 * width)) for _ in range(height)]


def pixel(x, y):
    return int(margin + x * scale), int(height - margin - y * scale)


def box(x0, y0, x1, y1, colour, grow=0):
    left, bottom = pixel(x0, y0)
    right, top = pixel(x1, y1)
    for row in range(max(0, top - grow), min(height - 1, bottom + grow) + 1):
        for column in range(max(0, left - grow), min(width - 1, right + grow) + 1):
            pixels[row][3 * column:3 * column + 3] = bytes(colour)


def diamond(x, y, radius, colour):
    centre_column, centre_row = pixel(x, y)
    span = int(radius * scale)
    for row in range(max(0, centre_row - span), min(height - 1, centre_row + span) + 1):
        half = span - abs(row - centre_row)
        for column in range(max(0, centre_column - half), min(width - 1, centre_column + half) + 1):
            if pixels[row][3 * column:3 * column + 3] == b"\xff\xff\xff":
                pixels[row][3 * column:3 * column + 3] = bytes(colour)


if not changed:
    for name, master, x, y in spares:
        cell_width, cell_height = sizes[master]
        diamond(x + cell_width / 2, y + cell_height / 2, reach, reach_colour)
for name, master, x, y in cells:
    cell_width, cell_height = sizes[master]
    colour = macro_colour if master.startswith("fake") else cell_colour
    box(x, y, x + cell_width, y + cell_height, colour)
for layer, (x0, y0), (x1, y1) in segments:
    box(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), layer_colours[layer], grow=1)
for name, master, x, y in spares:
    cell_width, cell_height = sizes[master]
    colour = used_colour if name in used else spare_colour
    box(x, y, x + cell_width, y + cell_height, colour, grow=2 if name in used else 1)
for edge in ((0, 0, die_width, 0), (0, die_height, die_width, die_height),
             (0, 0, 0, die_height), (die_width, 0, die_width, die_height)):
    box(*edge, die_colour)

raw = b"".join(b"\x00" + bytes(row) for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


with open(target, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    stream.write(chunk(b"IEND", b""))
print(f"spare picture: {len(spares)} spares, {len(used)} used, {len(changed)} changed nets "
      f"({len(segments)} segments), wrote {target}")
