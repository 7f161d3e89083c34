# GDS merge

import os
import sys
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_128x64.lef")]
cell_gds_files = [os.path.join(platform, "gds", name) for name in (
    "asap7sc7p5t_28_L_220121a.gds",
    "asap7sc7p5t_28_SL_220121a.gds")]
# The SRAM macros have no layout and stay empty cells, black boxes to the checks
black_boxes = {"fakeregfile_128x64"}

# Read the routed DEF with the platform's layer map
# Every LEF macro becomes an empty cell, to be filled from the cells' GDS below.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print("merge: read %s, top cell %s" % (def_file, top.name))

# Stream the standard cells in over the empty cells of the same name
for path in cell_gds_files:
    layout.read(path)
    print("merge: read %s" % path)

# Drop library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Every cell must have a layout, the black boxes aside
empty = sorted(cell.name for cell in layout.each_cell()
               if cell.cell_index() != top.cell_index() and cell.is_empty()
               and cell.name not in black_boxes)
if empty:
    print("merge: no layout for %d cells: %s" % (len(empty), " ".join(empty[:20])))
    sys.exit(1)
used = sum(1 for cell in layout.each_cell() if cell.cell_index() != top.cell_index())
print("merge: %d cells, black boxes: %s" % (used, " ".join(sorted(black_boxes))))

# Write without time stamps, so that equal layouts give equal files
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print("merge: wrote %s" % gds_file)
