import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("out_file")
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="the platform's .lyt")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True, help="cell libraries")
parser.add_argument("--black-box", default="", help="masters that have no layout")
args = parser.parse_args()

# DEF WITH THE PLATFORM'S LAYER MAP
# The .lyt names its LEF files relative to the DEF's folder. Read from
# another folder they are not found, and the GDS loses its vias with only a
# warning, so the LEF files are given here by absolute path.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream_gds: no cell {args.top} in {args.def_file}")

# CELL LAYOUTS
# The cells that the DEF reader made from LEF are emptied, so that the
# library GDS fills them. Vias keep the shapes that the reader gave them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in args.gds:
    layout.read(path)

stream = db.Layout()
stream.dbu = layout.dbu
stream.create_cell(args.top).copy_tree(top)

black_box = re.compile(args.black_box) if args.black_box else None
errors = []
for cell in stream.each_cell():
    if cell.name == args.top:
        continue
    if cell.is_empty() and not (black_box and black_box.fullmatch(cell.name)):
        errors.append(f"cell {cell.name} has no layout")
    if cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is placed nowhere")

# VIAS
# A stream whose LEF files were not found still writes, with the DEF's own
# grid vias but none of the technology LEF's vias that the router used. The
# lower ones are used by every routed block, so their cells must be there.
for name in ("VIA_VIA12", "VIA_VIA23", "VIA_VIA34"):
    cell = stream.cell(name)
    if cell is None or cell.is_empty() or cell.parent_cells() == 0:
        errors.append(f"the router's via {name[4:]} is missing: the DEF is unrouted, or the technology LEF was not read")

for error in errors:
    print(f"stream_gds: {error}")
if errors:
    sys.exit(1)

stream.write(args.out_file)
print(f"stream_gds: wrote {args.out_file}, {sum(1 for _ in stream.each_cell())} cells")
