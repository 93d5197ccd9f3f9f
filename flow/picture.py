# ==============================================================================
# picture.py  Small PNG of a placed DEF or a routed GDS
# ==============================================================================

import os

import klayout.db as db
import klayout.lay as lay

platform = os.environ["PLATFORM_DIR"]
source = os.environ["PICTURE_IN"]
target = os.environ["PICTURE_OUT"]

technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
] + [f"{platform}/lef/{name}.lef" for name in
     ("fakeram_256x64", "fakeregfile_128x64", "fakeram7_256x32", "fakeram_256x128")]
config.read_lef_with_def = False
config.produce_placement_blockages = False
config.produce_regions = False

# Cells are drawn from the kit's layouts, so that their outlines show
libraries = []
for name in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"):
    library = db.Layout()
    library.read(f"{platform}/gds/{name}")
    libraries.append(library)
config.macro_layouts = libraries
config.macro_resolution_mode = 2

view = lay.LayoutView()
view.load_layout(source, options, True)
view.load_layer_props(f"{platform}/KLayout/asap7.lyp")
view.max_hier()

# A placed design shows the outlines of its cells and macros, a routed one its
# signal metal from M2 to M7, without the fillers' outlines that would cover it
if source.endswith(".gds"):
    shown = {(layer, 0) for layer in (20, 30, 40, 50, 60, 70)} | {(235, 0)}
else:
    shown = {(100, 0), (235, 0)}
colours = {20: 0x3050ff, 30: 0xe03030, 40: 0x20a040, 50: 0xff9000, 60: 0x9040c0, 70: 0x00b0c0, 100: 0x808080, 235: 0x000000}
for layer in view.each_layer():
    key = (layer.source_layer, layer.source_datatype)
    layer.visible = key in shown
    if key in shown and key[0] in colours:
        layer.fill_color = layer.frame_color = colours[key[0]]
        layer.dither_pattern = 1 if key[0] == 235 else 0

view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(target, 1000, 720)
print(f"picture: wrote {target}")
