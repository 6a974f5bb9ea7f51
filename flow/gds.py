#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Merge a routed DEF with the cell layouts into one GDS.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells")
parser.add_argument("--black-box", default="^fakeram", help="cells that may stay without a layout")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# READ THE DEF
# The platform's layer map comes from the technology file. Its LEF paths are relative to the
# DEF's folder, so they are replaced by absolute ones, or the vias would be lost.
technology = db.Technology.technology_from_xml(open(args.tech).read())
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = args.lef
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds.py: no cell {args.top} in {args.def_file}")

# CELL LAYOUTS
# Each master is an empty cell after the DEF, and reading the libraries fills it by name.
for path in args.gds:
    layout.read(path)

for index in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    layout.prune_cell(index, -1)

black_box = re.compile(args.black_box)
empty = []
boxes = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() or cell.bbox().empty():
        (boxes if black_box.search(cell.name) else empty).append(cell.name)
if empty:
    sys.exit(f"gds.py: no layout for {', '.join(sorted(empty))}")

# A DEF read without its vias still gives wires, so the cut layers are counted as a guard.
cuts = 0
for info in layout.layer_infos():
    if re.fullmatch(r"V[1-8]", info.name or "") or (info.datatype == 0 and info.layer in (21, 25, 35, 45, 55, 65)):
        cuts += top.begin_shapes_rec(layout.layer(info)).at_end() is False
if cuts == 0:
    sys.exit("gds.py: the merged layout has no vias")

layout.write(args.out)
print(f"gds.py: wrote {args.out}, {len(top.called_cells())} cells, black boxes: {', '.join(sorted(set(boxes))) or 'none'}")
