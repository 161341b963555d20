import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# The kit's technology file gives the DEF reader its layer map and the kit's 0.25 nm grid,
# on which the DEF's 1 nm units land exactly (the reader still warns that they differ).
# Cells take their drawn layout from the kit's GDS, and the SRAM, which has none, stays an
# empty cell of its own name.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
)]
lefdef.macro_layout_files = [os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % flavour)
                             for flavour in ("L", "R", "SL")]
lefdef.macro_resolution_mode = 2
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(def_file, options)

empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.child_instances() == 0]
unexpected = [name for name in empty if not name.startswith("fakeram")]
if unexpected:
    sys.exit("gds: no layout for %s" % ", ".join(sorted(unexpected)[:10]))

layout.write(gds_file)
print("gds: %d cells, empty: %s" % (layout.cells(), ", ".join(sorted(empty)) or "none"))
