#!/usr/bin/env python3
# ==============================================================================
# lef_compare.py  Outline and pins of two abstracts
# ==============================================================================

import re
import sys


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


reference_name, reference_size, reference_origin, reference_pins = read_abstract(sys.argv[1])
name, size, origin, pins = read_abstract(sys.argv[2])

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
print(f"INFO  {len(pins)} pins and the outline {size[0]} x {size[1]} um compared with {sys.argv[1]}")
if failures:
    print("abstract comparison: failed")
    sys.exit(1)
print("abstract comparison: equal")
