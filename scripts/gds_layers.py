# ==============================================================================
# gds_layers.py  Masks that differ between two GDS files
# ==============================================================================

import os
import re
import sys
import time
import xml.etree.ElementTree as tree

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
base_path = os.environ["GDS_BASE"]
eco_path = os.environ["GDS_ECO"]
masks_path = os.environ.get("GDS_MASKS", "")
case_path = os.environ.get("GDS_CASE", "")
threads = int(os.environ.get("GDS_THREADS", "4"))

# Layers that a metal-only change may touch, as the layer map names them
allowed = {"M1", "M2", "M3", "M4", "M5", "V1", "V2", "V3", "V4"}


def fail(message):
    print(f"FAIL: {message}")
    print("mask comparison: FAIL")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Layer names
# ------------------------------------------------------------------------------

# Names come from the layer map of the platform's KLayout technology, which
# the GDS stream uses, and else from its layer properties
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
layer_map = options.lefdef_config.layer_map
names = {}
for line in layer_map.to_string().splitlines():
    match = re.match(r"^\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*$", line)
    if not match:
        fail(f"cannot read the layer map line '{line}'")
    names[(int(match.group(2)), int(match.group(3)))] = match.group(1)
if not names:
    fail("the technology's layer map is empty")

properties = tree.parse(f"{platform}/KLayout/{technology.layer_properties_file}")
for entry in properties.iter("properties"):
    source = entry.findtext("source") or ""
    label = entry.findtext("name") or ""
    match = re.match(r"^(\d+)/(\d+)@", source)
    words = re.match(r"^\s*\d+\s*/\s*\d+\s+(.*)$", label)
    if match and words:
        names.setdefault((int(match.group(1)), int(match.group(2))), words.group(1).strip())


def layer_name(layer, datatype):
    return names.get((layer, datatype), "unnamed")


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


started = time.time()
base, base_top = read(base_path)
eco, eco_top = read(eco_path)
if base_top.name != eco_top.name:
    fail(f"top cells differ: {base_top.name} and {eco_top.name}")
if abs(base.dbu - eco.dbu) > 1e-12:
    fail(f"database units differ: {base.dbu} and {eco.dbu}")

# A bad case adds its boxes (layer/datatype and corners in um) to the second file
if case_path:
    with open(case_path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] != "box" or len(words) != 6 or not re.match(r"^\d+/\d+$", words[1]):
                fail(f"{case_path}:{number}: cannot read '{line.strip()}'")
            layer, datatype = (int(value) for value in words[1].split("/"))
            index = eco.layer(layer, datatype)
            eco_top.shapes(index).insert(db.DBox(*(float(value) for value in words[2:])))

# ------------------------------------------------------------------------------
# XOR by layer
# ------------------------------------------------------------------------------

layers = sorted({(info.layer, info.datatype) for layout in (base, eco) for info in layout.layer_infos()})
processor = db.TilingProcessor()
processor.threads = threads
processor.tile_size(25.0, 25.0)
processor.dbu = base.dbu
outputs = {}
script = []
for position, (layer, datatype) in enumerate(layers):
    for side, layout, top in (("a", base, base_top), ("b", eco, eco_top)):
        index = layout.find_layer(layer, datatype)
        if index is None:
            index = layout.layer(layer, datatype)
        processor.input(f"{side}{position}", layout, top.cell_index(), index)
    outputs[(layer, datatype)] = db.Region()
    processor.output(f"o{position}", outputs[(layer, datatype)])
    script.append(f"_output(o{position}, a{position} ^ b{position})")
processor.queue("; ".join(script))
processor.execute("mask comparison")

# ------------------------------------------------------------------------------
# Mask list
# ------------------------------------------------------------------------------

changed = []
for (layer, datatype), region in outputs.items():
    region.merge()
    if not region.is_empty():
        changed.append((layer_name(layer, datatype), layer, datatype, region.count(), region.area() * base.dbu ** 2))

print(f"INFO: {len(layers)} layers compared, {base_path} against {eco_path}, in {time.time() - started:.0f} s")
lines = [f"{name:<10} {layer}/{datatype:<4} {count:>8} shapes {area:>12.4f} um2" for name, layer, datatype, count, area in changed]
for line in lines:
    print(f"INFO: differs {line}")
if masks_path:
    with open(masks_path, "w") as stream:
        stream.write(f"# generated by scripts/gds_layers.py: layers of {os.path.basename(eco_path)} "
                     f"that differ from the base\n")
        stream.write("".join(f"{line}\n" for line in lines))

frozen = [entry for entry in changed if entry[0] not in allowed]
for name, layer, datatype, count, area in frozen:
    print(f"FAIL: {name} ({layer}/{datatype}) differs in {count} shapes, and only M1 to M5 and V1 to V4 may")
masks = ", ".join(entry[0] for entry in changed) or "none"
print(f"mask comparison: {'FAIL' if frozen else 'PASS'}, {len(changed)} layers differ ({masks})")
sys.exit(1 if frozen else 0)
