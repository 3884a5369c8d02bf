import sys

import pya

# INPUTS
# Passed with -rd: def_file, gds_file, tech_file, lef_files and cell_gds_files
# (both lists separated by spaces).
lef_files = lef_files.split()
cell_gds_files = cell_gds_files.split()

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config

# The technology names its LEF relative to the DEF's folder, which loses
# the vias of a DEF read from elsewhere, so every LEF is given in full and
# each macro is left as an empty cell for the GDS to fill.
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 2

# DEF
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Reading the kit's GDS into the same layout fills the empty cells of the
# same names.
for path in cell_gds_files:
    layout.read(path)

empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty():
        empty.append(cell.name)
if empty:
    print("gds: no layout for %s" % ", ".join(sorted(empty)[:20]))
    sys.exit(1)

# PINS
# The block's pins come from the DEF on datatype 16 only. A copy on the
# drawing datatype 20 lets the wires of the parent reach them.
copied = 0
for metal in (67, 68, 69, 70, 71, 72):
    pin_layer = layout.find_layer(metal, 16)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(metal, 20)
    for shape in top.shapes(pin_layer).each():
        top.shapes(drawing_layer).insert(shape)
        copied += 1
print("gds: %d pin shapes copied to datatype 20" % copied)

# SAVE
unused = [index for index in layout.each_top_cell() if index != top.cell_index()]
for index in unused:
    layout.prune_cell(index, -1)
layout.write(gds_file)
print("gds: wrote %s with top cell %s" % (gds_file, top.name))
