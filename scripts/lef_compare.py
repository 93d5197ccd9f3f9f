#!/usr/bin/env python3
# ==============================================================================
# lef_compare.py  Outline and pins of two abstracts
# ==============================================================================

import argparse
import re
import sys

import lef_check


def fail(message):
    print(f"FAIL  {message}")
    print("abstract comparison: failed")
    sys.exit(1)


def read_abstract(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path} cannot be read: {error}")
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M)
    if not macro:
        fail(f"{path} holds no macro")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)", body, re.M)
    if not size:
        fail(f"{path} gives no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        shapes = []
        layer = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "DIRECTION":
                shapes.append(("direction", words[1]))
            elif words[0] == "USE":
                shapes.append(("use", words[1]))
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        pins[pin.group(1)] = sorted(shapes, key=str)
    if not pins:
        fail(f"{path} has no pins")
    return macro.group(1), size.groups(), origin.groups() if origin else None, pins


# ------------------------------------------------------------------------------
# Outline and every pin's shapes equal
# ------------------------------------------------------------------------------

def compare_equal(reference_path, path):
    reference_name, reference_size, reference_origin, reference_pins = read_abstract(reference_path)
    name, size, origin, pins = read_abstract(path)

    failures = []
    if name != reference_name:
        failures.append(f"macro {name} against {reference_name}")
    if size != reference_size or origin != reference_origin:
        failures.append(f"outline {size} at {origin} against {reference_size} at {reference_origin}")
    for pin in sorted(set(reference_pins) | set(pins)):
        if pin not in pins:
            failures.append(f"pin {pin} is missing")
        elif pin not in reference_pins:
            failures.append(f"pin {pin} is new")
        elif pins[pin] != reference_pins[pin]:
            failures.append(f"pin {pin} has other shapes or direction")

    for failure in failures[:20]:
        print(f"FAIL  {failure}")
    print(f"INFO  {len(pins)} pins and the outline {size[0]} x {size[1]} um compared with {reference_path}")
    if failures:
        print("abstract comparison: failed")
        sys.exit(1)
    print("abstract comparison: equal")


# ------------------------------------------------------------------------------
# Pins on the same sides in the same order, outline free
# ------------------------------------------------------------------------------

def placed_pins(path):
    """Macro name, size, and per pin its direction, use, layers, edges and
    position along the edge, in the coordinates of the placed outline"""
    try:
        macro = lef_check.read_lef(path)
    except lef_check.LefError as error:
        fail(str(error) if path in str(error) else f"{path}: {error}")
    if not macro["pins"]:
        fail(f"{path} has no pins")
    width, height = macro["size"]
    origin_x, origin_y = macro["origin"]
    pins = {}
    for name, pin in macro["pins"].items():
        if not pin["shapes"]:
            fail(f"{path}: pin {name} has no shape")

        # LEF's ORIGIN shifts the shapes onto an outline that starts at 0 0
        boxes = [(x1 + origin_x, y1 + origin_y, x2 + origin_x, y2 + origin_y)
                 for _, (x1, y1, x2, y2) in pin["shapes"]]
        edges = sorted({edge for box in boxes for edge in lef_check.touched_edges(box, width, height)})
        centre_x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
        centre_y = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
        pins[name] = {
            "direction": pin["direction"],
            "use": pin["use"],
            "layers": sorted({layer for layer, _ in pin["shapes"]}),
            "edges": edges,
            "along": {"west": centre_y, "east": centre_y, "south": centre_x, "north": centre_x},
        }
    return macro["name"], macro["size"], pins


def edge_names(edges):
    if not edges:
        return "no edge"
    return f"the {' and '.join(edges)} edge{'s' if len(edges) > 1 else ''}"


def edge_order(pins, edge, names):
    """Names of the given pins on one edge, by position along it and then by name"""
    on_edge = [name for name in names if edge in pins[name]["edges"]]
    return sorted(on_edge, key=lambda name: (round(pins[name]["along"][edge], 4), name))


def compare_sides_and_order(reference_path, path):
    reference_name, reference_size, reference_pins = placed_pins(reference_path)
    name, size, pins = placed_pins(path)

    failures = []
    if name != reference_name:
        failures.append(f"macro {name} against {reference_name}")

    # Pin set, direction, use, layers and edges
    common = []
    for pin in sorted(set(reference_pins) | set(pins)):
        if pin not in pins:
            failures.append(f"pin {pin} is missing")
            continue
        if pin not in reference_pins:
            failures.append(f"pin {pin} is new")
            continue
        wanted, found = reference_pins[pin], pins[pin]
        for item in ("direction", "use"):
            if found[item] != wanted[item]:
                failures.append(f"pin {pin} has {item} {found[item]}, not {wanted[item]}")
        if found["layers"] != wanted["layers"]:
            failures.append(f"pin {pin} is on {' and '.join(found['layers'])}, not {' and '.join(wanted['layers'])}")
        if found["edges"] != wanted["edges"]:
            failures.append(f"pin {pin} is on {edge_names(found['edges'])}, not {edge_names(wanted['edges'])}")
        else:
            common.append(pin)

    # Order along each edge, among the pins that both abstracts place on it
    counts = []
    for edge in ("west", "east", "north", "south"):
        wanted = edge_order(reference_pins, edge, common)
        found = edge_order(pins, edge, common)
        counts.append(f"{len(wanted)} {edge}")
        for index, (wanted_pin, found_pin) in enumerate(zip(wanted, found)):
            if wanted_pin != found_pin:
                misplaced = sum(1 for first, second in zip(wanted, found) if first != second)
                failures.append(f"order along the {edge} edge differs at pin {index + 1} of {len(wanted)}: "
                                f"{found_pin} where the reference has {wanted_pin} "
                                f"({misplaced} pins out of place)")
                break
    inside = [pin for pin in common if not pins[pin]["edges"]]

    for failure in failures[:20]:
        print(f"FAIL  {failure}")
    if len(failures) > 20:
        print(f"INFO  {len(failures) - 20} more differences")
    print(f"INFO  outline {size[0]:.3f} x {size[1]:.3f} um against {reference_size[0]:.3f} x "
          f"{reference_size[1]:.3f} um in {reference_path}")
    print(f"INFO  {len(pins)} pins compared, by edge {', '.join(counts)}, "
          f"{len(inside)} on no edge ({', '.join(inside) or 'none'})")
    if failures:
        print("abstract comparison: failed")
        sys.exit(1)
    print("abstract comparison: same sides and order")


parser = argparse.ArgumentParser()
parser.add_argument("--sides-and-order", action="store_true",
                    help="let the outline differ, and compare each pin's edge and order along it")
parser.add_argument("reference")
parser.add_argument("abstract")
arguments = parser.parse_args()

if arguments.sides_and_order:
    compare_sides_and_order(arguments.reference, arguments.abstract)
else:
    compare_equal(arguments.reference, arguments.abstract)
