import os
import re
import sys

import pya

# Settings come from klayout -rd
names = ("design", "def_file", "lyt", "lefs", "gds", "allow_empty", "out_file")
settings = {name: globals()[name] for name in names}
design = settings["design"]

# TECHNOLOGY
# The platform's technology file gives the layer map and the DEF reader's settings. Its LEF paths
# would count from the DEF's folder, so the LEFs are named here with absolute paths.
technology = pya.Technology()
technology.load(settings["lyt"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(name) for name in settings["lefs"].split()]

layout = pya.Layout()
layout.read(settings["def_file"], options)
top = layout.cell(design)

# CELLS
# Cells from the LEFs are emptied and filled from the cells' own GDS, vias are kept
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in settings["gds"].split():
    layout.read(name)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

errors = 0
allowed = re.compile(settings["allow_empty"]) if settings["allow_empty"] else None
for cell in result.each_cell():
    if cell.is_empty() and not (allowed and allowed.match(cell.name)):
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"[ERROR] cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(1)

result.write(settings["out_file"])
print(f"[INFO] wrote {settings['out_file']} with {result.cells()} cells")
