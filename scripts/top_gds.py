# GDS of the routed top: the DEF's wiring, the kit's cells and each partition's own GDS.
# Run by klayout -zz -r with -rd for layout_def, lef_files, layer_map, library_gds, block_gds and out_gds.
import os
import sys

import pya


def fail(message):
    print(f"top_gds: {message}")
    sys.exit(1)


options = pya.LoadLayoutOptions()
options.lefdef_config.map_file = layer_map
# KLayout takes relative LEF paths from the DEF's folder, and then draws the
# wiring without its vias, with only a warning
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files.split()]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()

library = pya.Layout()
for path in library_gds.split():
    library.read(path)
library_names = {cell.name for cell in library.each_cell()}
blocks = dict(entry.split("=", 1) for entry in block_gds.split())

# The SRAM's own GDS holds a few empty cells, which may stay empty here
empty_in_sources = {cell.name for cell in library.each_cell() if cell.is_empty()}

# The DEF reader draws each cell from its LEF abstract. Those shapes go, and
# the real layout takes their place below.
abstracts = {}
for cell in list(layout.each_cell()):
    if cell.name in blocks:
        cell.clear_shapes()
        abstracts[cell.name] = cell
        cell.name = cell.name + "_abstract"
    elif cell.name in library_names:
        cell.clear_shapes()

# Partitions: their own GDS, sharing the top's copy of each kit cell
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for name, path in blocks.items():
    if name not in abstracts:
        fail(f"the DEF places no {name}")
    layout.read(path, block_options)
    block = layout.cell(name)
    if block is None or block.is_empty():
        fail(f"{path} holds no layout of {name}")
    abstract = abstracts[name]
    placed = 0
    for instance in list(top.each_inst()):
        if instance.cell_index == abstract.cell_index():
            instance.cell_index = block.cell_index()
            placed += 1
    layout.delete_cell(abstract.cell_index())
    print(f"top_gds: {placed} instances of {name} from {path}")

# Kit cells from the libraries, wherever a cell is still empty
filled = 0
for cell in list(layout.each_cell()):
    if cell.is_empty() and cell.name in library_names:
        cell.copy_tree(library.cell(cell.name))
        filled += 1
print(f"top_gds: {filled} cells from the libraries")

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name not in empty_in_sources]
if empty:
    fail(f"cells without layout: {' '.join(sorted(empty)[:20])}")
layout.write(out_gds)
print(f"top_gds: wrote {out_gds} with top cell {top.name}")
