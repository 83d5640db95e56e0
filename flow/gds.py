import os
import sys

import klayout.db as db

results = os.environ["RESULTS"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
macro = "RM_IHPSG13_2P_256x32_c2_bm_bist"
design = "luquillo_fbc"

lefs = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", macro + ".lef"),
]
layouts = [
    os.path.join(platform, "gds", "sg13g2_stdcell.gds"),
    os.path.join(kit, "sg13g2_sram", "gds", macro + ".gds"),
]

# DEF READER
# The LEF files and the layer map are given by absolute path. The kit's
# technology file names them relative to the DEF's folder, so a DEF read from
# elsewhere loses its vias with no more than a warning.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.map_file = os.path.join(platform, "sg13g2.map")
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.dbu = 0.001

layout = db.Layout()
layout.read(os.path.join(results, "6_final.def"), options)
top = layout.cell(design)
if top is None:
    sys.exit(f"{design} is not in the DEF")

# CELL LAYOUTS
# The cells that the DEF reader made from the LEF abstracts are emptied and
# filled again from the kit's layouts, which merge into them by name. The
# reader's via cells keep their geometry.
placed = {layout.cell(index).name for index in top.each_child_cell()}
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in layouts:
    layout.read(path)

# Every placed cell must have received a layout. The SRAM's own empty
# placeholder cells lie below its top cell and are not placed here.
empty = sorted(name for name in placed
               if not name.startswith("VIA_") and layout.cell(name).is_empty())
if empty:
    sys.exit("no layout for " + ", ".join(empty))

output = db.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)
output.write(os.path.join(results, "6_final.gds"))
print(f"wrote {os.path.join(results, '6_final.gds')} with {len(placed)} masters and vias")
