import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DESIGN FROM DEF
# Wires, vias and pins come from the DEF by the kit's layer map, which puts pin shapes on
# the pin datatype beside the drawing and their names on the text datatype.
config = db.LEFDEFReaderConfiguration()
config.map_file = args.map
config.lef_files = args.lef
config.read_lef_with_def = False
options = db.LoadLayoutOptions()
options.lefdef_config = config
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"{args.def_file} has no cell {args.top}")

# CELL LAYOUTS
# Every cell that the DEF places takes its layout from the GDS files, in place of the view
# that the LEF gave it.
placed = {layout.cell(index).name for index in top.each_child_cell()}
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in args.gds:
    layout.read(gds, merge)

for cell in list(layout.top_cells()):
    if cell.name != args.top:
        cell.prune_cell()

empty = sorted(name for name in placed if layout.cell(name).is_empty())
if empty:
    sys.exit(f"no layout for {len(empty)} cells, such as {', '.join(empty[:5])}")

layout.write(args.out)
print(f"wrote {args.out}: {len(placed)} kinds of cell under {args.top}")
