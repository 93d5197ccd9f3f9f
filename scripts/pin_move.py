#!/usr/bin/env python3
# ==============================================================================
# pin_move.py  A pin table moved to another outline, sides and order kept
# ==============================================================================

# Reads a table of pin shapes (name, layer, box in database units) made for
# one outline and writes it for another with the same core margin. Each pin
# keeps its side, its layer and its shape:
#   west and east: moved along the edge by half the change of height, so
#     that the pins keep their pitch and stay centred on the edge;
#   north: moved along the edge by half the change of width, likewise;
#   south: the scan pins are spread over eighths of the core's width, so
#     each keeps its fraction of the core's width;
# and every move is snapped to the pin layer's track grid. Half the change of
# an edge is rarely a whole number of both layers' pitches, so a pin that the
# move leaves outside its window is pushed back in by whole tracks, and the
# pins beyond it follow where the order or the spacing on their layer needs
# it. The order along each edge is checked to be unchanged, and pins on one
# layer to keep their spacing.

import argparse
import sys

# Track offsets and pitches of the pin layers in database units, as the
# platform's track definition gives them, along the edge that the layer serves
TRACKS = {"M4": (12, 48), "M6": (16, 64), "M5": (12, 48), "M7": (16, 64)}
EDGE_STEP = 192  # a common multiple of the pitches, for moves of a whole edge


def stop(message):
    sys.exit(f"pin_move.py: {message}")


def snap(value, layer):
    offset, pitch = TRACKS[layer]
    return offset + round((value - offset) / pitch) * pitch


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--from-core", nargs=2, type=float, required=True)
    parser.add_argument("--to-core", nargs=2, type=float, required=True)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--window", action="append", default=[], metavar="SIDE=UM",
                        help="half-width of a side's pin window about the middle of the edge")
    arguments = parser.parse_args()
    windows = {}
    for item in arguments.window:
        side, _, value = item.partition("=")
        if side not in ("west", "east", "north", "south") or not value:
            stop(f"bad window '{item}'")
        windows[side] = float(value)

    units = None
    pins = []
    for line in open(arguments.table):
        if line.startswith("# units"):
            units = int(line.split()[2])
        if not line.strip() or line.startswith("#"):
            continue
        name, layer, *box = line.split()
        if layer not in TRACKS:
            stop(f"{name} is on {layer}, which is no pin layer")
        pins.append([name, layer, *map(int, box)])
    if units is None:
        stop("the table gives no units")

    def dbu(value):
        return int(round(value * units))

    margin = dbu(arguments.margin)
    old_width, old_height = (dbu(value) + 2 * margin for value in arguments.from_core)
    new_width, new_height = (dbu(value) + 2 * margin for value in arguments.to_core)
    old_core = dbu(arguments.from_core[0])
    new_core = dbu(arguments.to_core[0])
    shift_y = round((new_height - old_height) / 2 / EDGE_STEP) * EDGE_STEP
    shift_x = round((new_width - old_width) / 2 / EDGE_STEP) * EDGE_STEP

    moved = []
    for name, layer, x1, y1, x2, y2 in pins:
        if x1 == 0:
            side = "west"
            box = (x1, y1 + shift_y, x2, y2 + shift_y)
        elif x2 == old_width:
            side = "east"
            box = (x1 + new_width - old_width, y1 + shift_y, x2 + new_width - old_width, y2 + shift_y)
        elif y2 == old_height:
            side = "north"
            box = (x1 + shift_x, y1 + new_height - old_height, x2 + shift_x, y2 + new_height - old_height)
        elif y1 == 0:
            side = "south"
            centre = (x1 + x2) / 2
            target = margin + (centre - margin) * new_core / old_core
            step = snap(target, layer) - centre
            box = (int(x1 + step), y1, int(x2 + step), y2)
        else:
            stop(f"{name} touches no edge of the {old_width} x {old_height} outline")
        moved.append((name, layer, side, (x1, y1, x2, y2), box))

    # Pins pushed back into their windows, the order and spacing kept
    for side, half in windows.items():
        along = 1 if side in ("west", "east") else 0
        middle = (new_height if along else new_width) / 2
        low, high = middle - dbu(half), middle + dbu(half)
        on_side = [pin for pin in moved if pin[2] == side]
        spacing = {}
        for layer in TRACKS:
            centres = sorted((box[along] + box[along + 2]) / 2 for _, name_layer, _, box, _ in
                             [(None, pin[1], None, pin[3], None) for pin in on_side] if name_layer == layer)
            gaps = [second - first for first, second in zip(centres, centres[1:])]
            spacing[layer] = min(gaps) if gaps else 0

        def centre(pin):
            return (pin[4][along] + pin[4][along + 2]) / 2

        def shifted(pin, steps):
            pitch = TRACKS[pin[1]][1] * steps
            box = list(pin[4])
            box[along] += pitch
            box[along + 2] += pitch
            return (pin[0], pin[1], pin[2], pin[3], tuple(box))

        for direction in (1, -1):
            order = sorted(on_side, key=lambda pin: ((pin[3][along] + pin[3][along + 2]) / 2, pin[0]),
                           reverse=direction < 0)
            placed = []
            for pin in order:
                while direction * (centre(pin) - (low if direction > 0 else high)) < 0:
                    pin = shifted(pin, direction)
                if placed:
                    while direction * (centre(pin) - centre(placed[-1])) <= 0 or any(
                            other[1] == pin[1] and abs(centre(pin) - centre(other)) < spacing[pin[1]]
                            for other in placed[-8:]):
                        pin = shifted(pin, direction)
                placed.append(pin)
            if direction > 0:
                on_side = placed
            else:
                on_side = placed[::-1]
                pushed = {pin[0]: pin for pin in on_side}
        for pin in on_side:
            if not low <= centre(pin) <= high:
                stop(f"{pin[0]} cannot be pushed into the {side} window of {half} um")
        moved = [pushed.get(pin[0], pin) if pin[2] == side else pin for pin in moved]

    # Order along each edge, and spacing on each layer
    for side in ("west", "east", "north", "south"):
        along = 1 if side in ("west", "east") else 0
        on_side = [pin for pin in moved if pin[2] == side]
        before = [pin[0] for pin in sorted(on_side, key=lambda pin: (pin[3][along] + pin[3][along + 2], pin[0]))]
        after = [pin[0] for pin in sorted(on_side, key=lambda pin: (pin[4][along] + pin[4][along + 2], pin[0]))]
        if before != after:
            stop(f"the order along the {side} edge would change")
        for layer in TRACKS:
            boxes = sorted(pin[4] for pin in on_side if pin[1] == layer)
            boxes.sort(key=lambda box: box[along])
            for first, second in zip(boxes, boxes[1:]):
                if second[along] - first[along + 2] < TRACKS[layer][1] - (first[along + 2] - first[along]):
                    stop(f"two {layer} pins on the {side} edge come closer than a track")
        for pin in on_side:
            x1, y1, x2, y2 = pin[4]
            if min(x1, y1) < 0 or x2 > new_width or y2 > new_height:
                stop(f"{pin[0]} leaves the {new_width} x {new_height} outline")

    print(f"# Generated by scripts/pin_move.py from {arguments.table}, moved from a core of "
          f"{arguments.from_core[0]:.3f} x {arguments.from_core[1]:.3f} um to one of "
          f"{arguments.to_core[0]:.3f} x {arguments.to_core[1]:.3f} um; do not edit")
    print(f"# units {units}")
    for name, layer, _, _, box in moved:
        print(name, layer, *box)


main()
