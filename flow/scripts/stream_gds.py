# Streams a routed DEF to GDS with the cells' own layouts, run as klayout -zz -rd NAME=VALUE ... -r stream_gds.py
import sys

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options

# We name every LEF by its full path, since the technology file's own LEF path counts from the DEF's folder
# and a DEF read from anywhere else silently loses its vias.
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top = layout.cell(design_name)

# Cells take their layout from the kit's GDS, vias keep the shapes made from the LEF
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(design_name).copy_tree(top)

errors = 0
for cell in stream.each_cell():
    if cell.is_empty():
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
    elif cell.name != design_name and cell.parent_cells() == 0:
        print(f"ERROR cell {cell.name} is an orphan")
        errors += 1

stream.write(out_file)
print(f"wrote {out_file} with {stream.cells()} cells")
sys.exit(1 if errors else 0)
