import re
import sys

import pya

# Given with -rd: def_file, gds_file, tech, lefs, cells and allow_empty.

# DEF
# The technology file's LEF paths count from its own folder, so the LEF files are named in full here,
# or the routing would lose its vias. Cells are read from their GDS files, never from LEF.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELLS
for path in cells.split():
    layout.read(path)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# Memories whose kit ships no layout stay empty cells, placed like the rest.
missing = []
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if not cell.is_ghost_cell() and not cell.is_empty():
        continue
    if re.fullmatch(allow_empty, cell.name):
        cell.ghost_cell = False
        empty.append(cell.name)
    else:
        missing.append(cell.name)
if missing:
    print("no layout for " + " ".join(sorted(missing)))
    sys.exit(1)

# PINS
# The pins stay on the kit's pin purpose (datatype 251), which its deck reads as metal.
texts = 0
pins = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    for shape in top.shapes(index).each():
        if shape.is_text():
            texts += 1
        elif info.datatype == 251:
            pins += 1

# No timestamps, so that a rebuild writes the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print("GDS %s: top %s, %d cells, %d instances, %d pin shapes, %d labels, empty %s" % (
    gds_file, top.name, len(list(top.called_cells())), top.child_instances(), pins, texts,
    " ".join(sorted(empty)) or "none"))
