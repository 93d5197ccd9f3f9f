#!/usr/bin/env python3
# ==============================================================================
# macro_crossings.py  Signal wires over and between the macros, by layer
# ==============================================================================

# Reads a routed DEF and counts, for each macro and each signal layer above
# its obstructions, the nets whose wires cross the macro from one side to the
# other, against the tracks that the layer has across it. With --channel it
# does the same for a named rectangle between macros.

import argparse
import re
import sys

# Track pitch in database units (1000 per um) and direction of each layer
LAYERS = {"M5": (48, "vertical"), "M6": (64, "horizontal"), "M7": (64, "vertical")}


def stop(message):
    sys.exit(f"macro_crossings.py: {message}")


def read_def(path, masters):
    macros = {}
    segments = {layer: [] for layer in LAYERS}
    section = None
    net = None
    layer = None
    last = None
    try:
        lines = open(path)
    except OSError as error:
        stop(f"{path} cannot be read: {error}")
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS"):
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
            section = None
            continue
        if section == "COMPONENTS" and words[0] == "-" and words[2] in masters:
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if not place:
                stop(f"macro {words[1]} has no place")
            x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            width, height = masters[words[2]]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros[words[1]] = (words[2], x, y, x + width, y + height)
        elif section == "NETS":
            if words[0] == "-":
                net = words[1]
                continue
            if words[0] == "+" and words[1] == "ROUTED" or words[0] == "NEW":
                layer = words[2] if words[0] == "+" else words[1]
                last = None
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", line)
            if layer in LAYERS and points:
                for px, py in points:
                    if last is None:
                        last = (int(px), int(py))
                        continue
                    point = (last[0] if px == "*" else int(px), last[1] if py == "*" else int(py))
                    segments[layer].append((net, last, point))
                    last = point
    if not macros:
        stop(f"{path} places none of the macros {', '.join(sorted(masters))}")
    if not any(segments.values()):
        stop(f"{path} holds no routed wires on {', '.join(LAYERS)}")
    return macros, segments


def crossings(box, segments):
    x1, y1, x2, y2 = box
    found = {}
    for layer, (pitch, direction) in LAYERS.items():
        nets = set()
        for net, (ax, ay), (bx, by) in segments[layer]:
            if direction == "horizontal" and ay == by and y1 < ay < y2 and min(ax, bx) <= x1 and max(ax, bx) >= x2:
                nets.add(net)
            if direction == "vertical" and ax == bx and x1 < ax < x2 and min(ay, by) <= y1 and max(ay, by) >= y2:
                nets.add(net)
        across = (y2 - y1) if direction == "horizontal" else (x2 - x1)
        found[layer] = (len(nets), across // pitch)
    return found


def over_bands(box, segments, bands):
    """Nets with any M6 wire over each band of the box's height, from the south"""
    x1, y1, x2, y2 = box
    pitch = LAYERS["M6"][0]
    step = (y2 - y1) / bands
    found = []
    for band in range(bands):
        low, high = y1 + band * step, y1 + (band + 1) * step
        nets = {net for net, (ax, ay), (bx, by) in segments["M6"]
                if ay == by and low <= ay < high and max(ax, bx) > x1 and min(ax, bx) < x2}
        found.append((len(nets), int(step // pitch)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--bands", type=int, default=3,
                        help="bands of each macro's height in which every M6 wire over it is counted")
    parser.add_argument("--channel", action="append", default=[], metavar="NAME=X1,Y1,X2,Y2",
                        help="a rectangle in um whose crossing wires are counted too")
    arguments = parser.parse_args()

    masters = {}
    for path in arguments.lef:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            masters[name] = (round(float(width) * 1000), round(float(height) * 1000))
    if not masters:
        stop("no macro sizes in the LEF files")

    macros, segments = read_def(arguments.def_file, masters)
    boxes = {name: (master, box) for name, (master, *box) in macros.items()}
    for item in arguments.channel:
        name, _, values = item.partition("=")
        try:
            box = [round(float(value) * 1000) for value in values.split(",")]
        except ValueError:
            stop(f"bad channel '{item}'")
        if len(box) != 4 or box[2] <= box[0] or box[3] <= box[1]:
            stop(f"bad channel '{item}'")
        boxes[name] = ("channel", box)

    print(f"{'object':44} {'kind':20} {'size (um)':>15}  " + "  ".join(f"{layer:>13}" for layer in LAYERS))
    for name, (kind, box) in sorted(boxes.items(), key=lambda item: (item[1][1][0], item[1][1][1])):
        found = crossings(box, segments)
        size = f"{(box[2] - box[0]) / 1000:.2f} x {(box[3] - box[1]) / 1000:.2f}"
        cells = "  ".join(f"{nets:5d}/{tracks:<4d}{100 * nets / tracks:3.0f}%" for nets, tracks in found.values())
        print(f"{name:44} {kind:20} {size:>15}  {cells}")
    print()
    print(f"{'macro':44} M6 nets with any wire over each of {arguments.bands} bands, south first / tracks in the band")
    for name, (kind, box) in sorted(boxes.items(), key=lambda item: (item[1][1][0], item[1][1][1])):
        if kind == "channel":
            continue
        cells = "  ".join(f"{nets:5d}/{tracks:<4d}{100 * nets / tracks:3.0f}%" for nets, tracks in
                          over_bands(box, segments, arguments.bands))
        print(f"{name:44} {cells}")
    print("macro crossings: nets that cross each object from side to side / tracks across it, by layer")


main()
