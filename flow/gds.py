# Stream the routed DEF with the cells' own layouts into one GDS.
#
# Variables (-rd): source (the DEF), out, top, map, lefs and cells
# (space-separated lists), empty (a pattern of cells that have no layout).
# The DEF's wires and vias take the kit's layer map, and each cell is
# replaced by its layout from the kit's GDS files. A cell without a layout,
# other than the SRAMs' empty bit-cell frames, fails the run.

import re
import sys

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = False

layout = pya.Layout()
layout.read(source, options)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"ERROR: no cell {top} in the DEF")
    sys.exit(1)

# Each cell from LEF is emptied and filled from the GDS files; the DEF's vias stay
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cells.split():
    layout.read(path)

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top).copy_tree(top_cell)
errors = 0
for cell in final.each_cell():
    if cell.name != top and cell.is_empty() and not re.fullmatch(empty, cell.name):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR: cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(1)
final.write(out)
print(f"wrote {out}: {sum(1 for _ in final.each_cell())} cells")
