# ==============================================================================
# eco1_picture.py  PNG of the ECO's new cells on the routed block
# ==============================================================================

import os
import re
import struct
import sys
import zlib

platform = os.environ["PLATFORM_DIR"]
source = os.environ["PICTURE_IN"]
start_list = os.environ["PICTURE_START"]
target = os.environ["PICTURE_OUT"]

scale = 5            # pixels per um
margin = 20          # pixels around the die

start_colour = (205, 205, 205)
macro_colour = (150, 150, 160)
new_colour = (200, 30, 30)
die_colour = (60, 60, 60)


def fail(message):
    print(f"eco picture: {message}")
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

# The start list is a Tcl list a line, so a name with brackets is braced
def first_word(line):
    return line[1:line.index("}")] if line.startswith("{") else line.split()[0]


try:
    start = {first_word(line) for line in open(start_list) if line.strip() and not line.startswith("#")}
except OSError as error:
    fail(f"the start list cannot be read: {error}")
if not start:
    fail(f"{start_list} names no cell")

text = open(source).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
area = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M)
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
if not (units and area and components):
    fail(f"{source} lacks its units, die or components")
per_um = float(units.group(1))
die_width = int(area.group(3)) / per_um
die_height = int(area.group(4)) / per_um

cells = []
for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (\d+) (\d+) \)", components.group(1), re.M):
    if master.startswith(("FILLER", "TAPCELL")):
        continue
    if master not in sizes:
        fail(f"no size for {master}")
    cells.append((name, master, int(x) / per_um, int(y) / per_um))
new_cells = [cell for cell in cells if cell[0] not in start]

# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

width = int(die_width * scale) + 2 * margin
height = int(die_height * scale) + 2 * margin
pixels = [bytearray([255] * (3 * width)) for _ in range(height)]


def box(x0, y0, x1, y1, colour, grow=0):
    left = max(0, int(margin + x0 * scale) - grow)
    right = min(width - 1, int(margin + x1 * scale) + grow)
    top = max(0, int(height - margin - y1 * scale) - grow)
    bottom = min(height - 1, int(height - margin - y0 * scale) + grow)
    for row in range(top, bottom + 1):
        for column in range(left, right + 1):
            pixels[row][3 * column:3 * column + 3] = bytes(colour)


for name, master, x, y in cells:
    cell_width, cell_height = sizes[master]
    colour = macro_colour if master.startswith("fake") else start_colour
    box(x, y, x + cell_width, y + cell_height, colour)
for name, master, x, y in new_cells:
    cell_width, cell_height = sizes[master]
    box(x, y, x + cell_width, y + cell_height, new_colour, grow=1)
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
print(f"eco picture: {len(new_cells)} new of {len(cells)} cells, wrote {target}")
