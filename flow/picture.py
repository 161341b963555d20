import os
import sys

import klayout.db as db
import klayout.lay as lay

layout_file, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
# a small picture shows the cells, the macros and the top straps, without the signal wires
small = width < 1000
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# DEF READER
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
)]
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (1/0)"
lefdef.macro_resolution_mode = 1
options.lefdef_config = lefdef

# VIEW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(layout_file, options, True)
view.max_hier()
view.add_missing_layers()
shown = {"OUTLINE": "#303030", "M3": "#4878c8", "M4": "#d09030", "M7": "#40a080", "M9": "#b0b0b0"}
if small:
    shown = {"OUTLINE": "#404040", "M9": "#c08030"}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current().dup()
    colour = next((value for key, value in shown.items() if node.source.startswith(key)), None)
    node.visible = colour is not None
    if colour:
        node.fill_color = int(colour[1:], 16)
        node.frame_color = int(colour[1:], 16)
        node.dither_pattern = 1 if node.source.startswith("OUTLINE") else 5
    view.set_layer_properties(layers, node)
    layers.next()
view.zoom_fit()
view.save_image(picture, width, width * 11 // 15)
