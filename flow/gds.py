# ============================================================================
# gds.py: GDS of hge streamed from the final DEF
# ============================================================================

import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
top_name = "hge"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The LEF files are named by absolute path. The platform's technology file
# names them relative to the DEF's folder, and a DEF read from elsewhere then
# loses its vias with only a warning.
lef_files = [
    os.path.join(platform, "lef", name)
    for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x64.lef",
    )
]
cell_gds = [
    os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % flavor)
    for flavor in ("L", "R", "SL")
]

# The SRAM macro has a LEF view only, so it stays an empty cell, a black box.
black_boxes = {"fakeram_256x64"}

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# ----------------------------------------------------------------------------
# Design and cells
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit("gds: the DEF has no cell %s" % top_name)

# Cells from the LEF hold abstracts only. They are emptied and filled from
# the library GDS, while the vias that the DEF and LEF define are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for path in cell_gds:
    layout.read(path)

# Only the design's own tree is written, so that the library's unused cells
# stay out.
output = pya.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(top_name)
output_top.copy_tree(top)

errors = 0
for cell in output.each_cell():
    if cell.is_empty() and cell.name not in black_boxes:
        print("gds: cell %s has no layout" % cell.name)
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print("gds: cell %s is placed nowhere" % cell.name)
        errors += 1
if errors:
    sys.exit("gds: %d errors" % errors)

output.write(gds_file)
print("gds: wrote %s, %d cells" % (gds_file, output.cells()))
