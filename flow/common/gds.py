import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the cells")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DEF READER
# The LEF files are given by full path. The reader takes a relative path from the DEF's folder,
# and a LEF that it does not find becomes an empty macro, which misplaces every flipped
# instance of it. The technology file names its own LEFs relative to the DEF, and a DEF read
# from another folder would silently lose its vias.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")

# CELL LAYOUTS
library = db.Layout()
for path in args.cells:
    library.read(path)
masters = {cell.name: cell for cell in library.each_cell()}

# Each cell that the DEF reader drew from its LEF is replaced by the kit's own layout, under
# the same name, so that the cells stay instances of the kit's cells.
replaced, missing = 0, []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name in masters:
        cell.clear()
        cell.copy_tree(masters[cell.name])
        replaced += 1
    elif "_ASAP7_75t_" in cell.name:
        missing.append(cell.name)
if missing:
    sys.exit(f"gds: no layout for {', '.join(sorted(missing))}")

# Every instance must lie inside the die once its cell has its layout.
with open(args.def_file) as handle:
    text = handle.read(200000)
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
corners = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
die = db.DBox(*[value / units for value in corners]).to_itype(layout.dbu)
outside = sorted({layout.cell(inst.cell_index).name for inst in top.each_inst()
                  if not inst.bbox().empty() and not inst.bbox().inside(die)})
if outside:
    sys.exit(f"gds: instances outside the die: {', '.join(outside)}")

# Cells of the library that the design does not use are dropped.
layout.cleanup()

layout.write(args.out)
print(f"gds: {replaced} cells replaced by their layouts, {layout.cells()} cells written to {args.out}")
