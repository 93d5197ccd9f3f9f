# ==============================================================================
# gds.py  Stream the routed DEF and merge the cell layouts
# ==============================================================================

import os
import re
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
source = os.environ["GDS_DEF"]
target = os.environ["GDS_OUT"]
top_name = "pdr_slice"

# ------------------------------------------------------------------------------
# Reader setup from the platform's technology
# ------------------------------------------------------------------------------

technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config

# The technology names its LEF relative to the DEF's folder, which loses every
# via of a DEF streamed from elsewhere, so the files are named in full here
macros = ["fakeram_256x64", "fakeregfile_128x64", "fakeram7_256x32", "fakeram_256x128"]
config.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
] + [f"{platform}/lef/{name}.lef" for name in macros]
config.read_lef_with_def = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False

# Cells come from the kit's layouts, never from their LEF abstracts
cell_layouts = []
for name in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"):
    library = db.Layout()
    library.read(f"{platform}/gds/{name}")
    cell_layouts.append(library)
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 2

# ------------------------------------------------------------------------------
# Stream
# ------------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 0.00025
layout.read(source, options)

tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    sys.exit(f"gds: top cells {tops}, expected only {top_name}")
top = layout.cell(top_name)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Only the SRAM macros may stay empty, since the kit ships no layout for them
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    name = re.sub(r"\$\d+$", "", cell.name)
    if cell.bbox().empty() and cell.is_leaf() and name not in macros:
        empty.append(name)
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout, for example {sorted(set(empty))[:5]}")

labels = sum(1 for index in layout.layer_indexes() if layout.get_info(index).datatype == 2
             for _ in top.shapes(index).each(db.Shapes.STexts))
print(f"gds: {len(list(layout.each_cell())) - 1} cells, {labels} pin labels, dbu {layout.dbu}")

layout.write(target)
print(f"gds: wrote {target}")
