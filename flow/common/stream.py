import os
import re
import sys

import pya

# KLayout passes -rd values as globals: design, def_file, gds_file, lef_files,
# cell_gds and allow_empty (a list of cell name patterns that may stay empty).
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# TECHNOLOGY
# The LEF paths are given whole, because the technology file counts its own
# from the DEF's folder, and a stream read from elsewhere would lose its vias.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files.split()]
options.lefdef_config.read_lef_with_def = False

# DEF WITH THE CELLS' LAYOUTS
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"stream: the DEF holds no cell {design}")
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_gds.split():
    layout.read(path)

# CHECKS
allowed = [re.compile(pattern) for pattern in allow_empty.split()] if "allow_empty" in globals() else []
streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(design).copy_tree(top)
empty = [cell.name for cell in streamed.each_cell()
         if cell.is_empty() and not any(pattern.fullmatch(cell.name) for pattern in allowed)]
if empty:
    sys.exit(f"stream: {len(empty)} cells have no layout, among them {', '.join(sorted(empty)[:5])}")
orphans = [cell.name for cell in streamed.each_cell() if cell.name != design and cell.parent_cells() == 0]
if orphans:
    sys.exit(f"stream: {len(orphans)} cells are placed nowhere, among them {', '.join(sorted(orphans)[:5])}")

# The library's dates are left out, so that streaming the same DEF again gives the same file:
# a block's sign-off run is matched to the block's GDS by its content.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
streamed.write(gds_file, save_options)
print(f"stream: {gds_file} with {streamed.cells()} cells")
