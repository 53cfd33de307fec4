import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the LEF/DEF layer map")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="", help="cells that may stay without a layout (regular expression)")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# the technology names its LEFs relative to the DEF, so they are given here in full
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in arguments.lef]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(arguments.def_file, options)
top_index = layout.cell(arguments.top).cell_index()

# cells from LEF are emptied and filled again from the kit's GDS; vias stay as read
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL"):
        cell.clear()
for gds in arguments.gds:
    layout.read(gds)

# the kit's GDS holds every cell of its library, so only the design's tree is kept
result = db.Layout()
result.dbu = layout.dbu
top = result.create_cell(arguments.top)
top.copy_tree(layout.cell(arguments.top))

errors = 0
allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
for cell in result.each_cell():
    if cell.is_empty():
        if allowed is not None and allowed.match(cell.name):
            print(f"cell {cell.name} has no layout and stays empty")
        else:
            print(f"error: cell {cell.name} has no layout")
            errors += 1
    if cell.name != arguments.top and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed in {arguments.top}")
        errors += 1
if errors:
    sys.exit(1)

result.write(arguments.output)
print(f"wrote {arguments.output}, {result.cells()} cells")
