# Streams the final DEF to GDS with the cells' own layouts, by KLayout (klayout -zz -r).
# Variables from -rd: tech_file, lefs (comma separated), def_file, gds_files (comma separated),
# design, allow_empty (regular expression of cells with no layout), out_file.
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# CELL LAYOUTS
# The DEF reader makes each cell from its LEF. Those bodies are cleared and the cells' GDS read over them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split(","):
    layout.read(gds)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

errors = 0
empty_allowed = re.compile(allow_empty)
for cell in result.each_cell():
    if cell.is_empty() and not empty_allowed.fullmatch(cell.name):
        print(f"stream_gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"stream_gds: cell {cell.name} is not placed")
        errors += 1

result.write(out_file)
print(f"stream_gds: {out_file}, {sum(1 for _ in result.each_cell())} cells, {errors} errors")
sys.exit(1 if errors else 0)
