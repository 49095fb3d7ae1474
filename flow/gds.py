import os
import re
import sys

import klayout.db as db

# usage: gds.py DEF GDS TOP
def_file, gds_file, top = sys.argv[1:4]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# The platform ships no layout of the SRAM, so its cell stays empty, as in the platform's own flow.
abstract_only = re.compile(r"fakeram_\d+x\d+$")

# TECHNOLOGY
# The platform's technology gives the layer map and the DEF reader's options. Its LEF path counts from the
# DEF's folder, so the LEFs are named here by their full paths. Each cell's layout comes from the cells' GDS,
# which the DEF reader takes in place of the LEF's abstract. The SRAM's LEF is not read, so its cell stays empty.
flavors = ("L", "R", "SL")
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in flavors]
cell_layouts = []
for flavor in flavors:
    cells = db.Layout()
    cells.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds"))
    cell_layouts.append(cells)
config.macro_layouts = cell_layouts

# ROUTED DESIGN
layout = db.Layout()
layout.read(def_file, options)
if not layout.has_cell(top):
    sys.exit(f"FAIL: {def_file} has no cell {top}")

# Each cell placed in the top cell must have a layout, apart from the SRAM.
empty = []
top_cell = layout.cell(top)
for index in top_cell.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not abstract_only.match(cell.name):
        empty.append(cell.name)
if empty:
    sys.exit(f"FAIL: no layout for {len(empty)} cells, such as {', '.join(sorted(empty)[:5])}")

# OTHER TOP CELLS
# The cells' GDS files hold every cell of the library; those that the design does not place are dropped.
for cell in list(layout.top_cells()):
    if cell.name != top:
        cell.prune_cell()

layout.write(gds_file)
print(f"{gds_file}: top cell {top}, {len(list(top_cell.each_child_cell()))} cells placed")
