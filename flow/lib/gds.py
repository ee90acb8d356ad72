import re
import sys

import pya

# READER SET-UP
# The LEF files are given with their full paths: the technology file would
# look for them beside the DEF, and a missing LEF loses its vias quietly.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

# DESIGN
# KLayout ends with status 0 when sys.exit is given a message, so errors are
# printed and the status given alone.
layout = pya.Layout()
layout.read(layout_def, options)
design = layout.cell(top)
if design is None:
    print(f"gds: error: no cell {top} in the DEF")
    sys.exit(1)

# CELL LAYOUTS
# Cells keep only what their GDS brings; the abstracts from LEF go. Vias
# that the DEF defines stay as read.
for cell in layout.each_cell():
    if cell.cell_index() != design.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cells.split():
    layout.read(path)

# TOP CELL AND CHECKS
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top)
result_top.copy_tree(design)

allowed = re.compile(empty) if empty else None
errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"gds: error: {cell.name} has no layout")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"gds: error: {cell.name} is not placed in {top}")
        errors += 1
if errors:
    sys.exit(1)

# No time stamps, so that the same DEF always gives the same file.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(out, save_options)
print(f"gds: wrote {out} with {result.cells()} cells")
