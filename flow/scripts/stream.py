import os
import re
import sys

import pya

# klayout -b -zz -rd design=TOP -rd def=DEF -rd out=GDS -rd technology=LYT
#   -rd lefs="LEF ..." -rd cells="GDS ..." -r stream.py
# GDS_ALLOW_EMPTY names the macros that have no layout of their own.

kit = pya.Technology()
kit.load(technology)  # noqa: F821
options = kit.load_layout_options

# The LEFs are given with absolute paths. The platform's .lyt names them
# relative to the DEF, and a wrong path costs the vias with only a warning.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]  # noqa: F821

def_path = globals()["def"]
layout = pya.Layout()
layout.read(def_path, options)
top = layout.cell(design)  # noqa: F821

# cells as instances, their drawing from the kit's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cells.split():  # noqa: F821
    layout.read(path)

stream = pya.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(design)  # noqa: F821
stream_top.copy_tree(top)

allowed = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))
errors = 0
for cell in stream.each_cell():
    if cell.is_empty() and not allowed.fullmatch(cell.name):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:  # noqa: F821
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

stream.write(out)  # noqa: F821
print(f"wrote {out} from {def_path}: {stream.cells()} cells")  # noqa: F821
