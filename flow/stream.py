# -----------------------------------------------------------------------------
# stream.py  Final DEF and cell layouts merged into GDS
# -----------------------------------------------------------------------------
import re
import sys

import pya

# The LEF paths are given absolute, because the platform's .lyt resolves
# relative ones from the DEF's folder and a miss only drops the vias.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# Cell views from LEF are replaced by the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

streamed = pya.Layout()
streamed.dbu = layout.dbu
top = streamed.create_cell(design)
top.copy_tree(layout.cell(design))

# Checks
errors = 0
allowed = re.compile(allow_empty)
for cell in streamed.each_cell():
    if cell.is_empty() and not allowed.match(cell.name):
        print(f"stream: {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"stream: orphan cell {cell.name}")
        errors += 1
via_cells = sum(1 for cell in streamed.each_cell() if cell.name.startswith("VIA"))
print(f"stream: {streamed.cells()} cells, {via_cells} via cells")
if via_cells == 0:
    print("stream: no vias were read")
    errors += 1

streamed.write(out_file)
sys.exit(1 if errors else 0)
