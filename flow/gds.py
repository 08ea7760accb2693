# Stream of a routed DEF, with the layouts of the kit's cells and the macros

import os
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config

# The technology's map file and the LEF paths would count from the DEF's folder
lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(tech)), lefdef.map_file)
lefdef.lef_files = [os.path.abspath(path) for path in lefs.split()]
lefdef.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# Every master of the DEF takes its layout from the kit's or the macro's GDS
masters = set()
for instance in top.each_inst():
    masters.add(instance.cell.name)

found = set()
for path in cells.split():
    source = pya.Layout()
    source.read(path)
    for cell in source.each_cell():
        if cell.name not in masters or cell.name in found:
            continue
        target = layout.cell(cell.name)
        target.clear()
        target.copy_tree(cell)
        found.add(cell.name)

missing = sorted(name for name in masters - found if not name.startswith("VIA") and not name.startswith("via"))
if missing:
    print(f"gds: no layout for {len(missing)} masters: {' '.join(missing[:10])}")
    sys.exit(1)

layout.write(stream)
print(f"gds: {stream} with {len(found)} masters from {len(cells.split())} files")
