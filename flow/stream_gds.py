import re
import sys

import klayout.db as db

# INPUTS
# Given by klayout -rd: design, def_file, lyt, lefs, cells, empty (a pattern of cell names that
# may have no layout) and out.
lef_files = lefs.split()
cell_files = cells.split()

# DEF WITH THE PLATFORM'S LAYER MAP
# The LEF paths are given in full, because the technology file's own paths count from the DEF's
# folder and a missing LEF drops the vias with only a warning.
technology = db.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"no cell {design} in the DEF")

# CELL LAYOUTS
# The cells that the DEF made from LEF views are emptied and filled again from the cells' GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_files:
    layout.read(path)

missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA") and not re.match(empty, cell.name):
        missing.append(cell.name)
if missing:
    sys.exit("cells without a layout: " + " ".join(sorted(missing)))

# OUTPUT
# Only the design's own tree is written, so no other top cell from the cell libraries remains.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
layout.write(out)
print(f"wrote {out}: {len(list(top.called_cells()))} cells under {design}")
