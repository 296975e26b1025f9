import os
import re
import sys
import pya


# INPUTS
for name in lef_files.split() + gds_files.split() + [def_file]:
    if not os.path.isfile(name):
        sys.exit(f"stream: {name} does not exist")

# DEF AND LEF
# KLayout reads the DEF with the platform's technology and layer map, and the LEF files in place
# by their full paths. A LEF path taken relative to the DEF's folder would find nothing, and the
# GDS would lose its vias with no more than a warning.
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design_name)

# Cells from the DEF carry only their LEF abstracts. They are emptied and filled again from the
# kit's GDS, while the via cells that the DEF reader makes are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds_files.split():
    layout.read(name)

stream = pya.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(design_name)
stream_top.copy_tree(top)

# CHECKS
errors = []
allowed = re.compile(allow_empty)
for cell in stream.each_cell():
    if cell.is_empty() and not allowed.fullmatch(cell.name):
        errors.append(f"cell {cell.name} has no layout in the kit's GDS")
    if cell.name != design_name and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is placed nowhere")

# Wires are shapes of the top cell and vias are cells of their own, so a stream that lost either
# is refused.
wires = sum(stream_top.shapes(index).size() for index in stream.layer_indexes())
vias = [cell for cell in stream.each_cell() if cell.name.startswith("VIA_") and not cell.is_empty()]
if wires == 0:
    errors.append("the top cell has no wires")
if not vias:
    errors.append("no via reached the stream")

for error in errors:
    print(f"stream: {error}")
if errors:
    sys.exit(1)

stream.write(gds_file)
print(f"stream: {gds_file} written, {len(list(stream.each_cell()))} cells")
