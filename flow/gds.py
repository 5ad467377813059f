import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--macros", nargs="*", default=[])
args = parser.parse_args()

# DESIGN FROM DEF
# Wires, vias and pins come from the DEF by the kit's layer map, which puts pin shapes on
# the pin datatype beside the drawing and their names on the text datatype.
# The reader takes relative LEF paths from the DEF's folder, so every path is made absolute.
missing = [path for path in args.lef if not os.path.isfile(path)]
if missing:
    sys.exit(f"missing LEF {', '.join(missing)}")
config = db.LEFDEFReaderConfiguration()
config.map_file = args.map
config.lef_files = [os.path.abspath(path) for path in args.lef]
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

# MACRO PLACEMENT
# A macro's place in the DEF is the lower left corner of its outline after orientation. The
# DEF reader places a mirrored block about its origin when the block's own cell is still empty
# at that point, so every macro is placed again here from the DEF, against its layout.
orientations = {"N": 0, "W": 1, "S": 2, "E": 3, "FN": 4, "FE": 5, "FS": 6, "FW": 7}
codes = {
    0: db.Trans.R0, 1: db.Trans.R90, 2: db.Trans.R180, 3: db.Trans.R270,
    4: db.Trans.M90, 5: db.Trans.M135, 6: db.Trans.M0, 7: db.Trans.M45,
}
components = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
units = 1000
macros = []
with open(args.def_file) as def_text:
    for line in def_text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        found = components.match(line)
        if found and found.group(2) in args.macros:
            macros.append(found.groups())
scale = units * layout.dbu
sizes = {}
for lef in args.lef:
    master = None
    with open(lef) as lef_text:
        for line in lef_text:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master in args.macros:
                sizes[master] = (round(float(words[1]) / layout.dbu), round(float(words[3]) / layout.dbu))
missing = sorted(set(args.macros) - set(sizes))
if missing:
    sys.exit(f"no LEF size for {', '.join(missing)}")
for master in set(macro[1] for macro in macros):
    index = layout.cell(master).cell_index()
    for instance in list(top.each_inst()):
        if instance.cell_index == index:
            instance.delete()
for name, master, x, y, orient in macros:
    cell = layout.cell(master)
    turn = db.Trans(codes[orientations[orient]], 0, 0)
    outline = db.Box(0, 0, *sizes[master]).transformed(turn)
    shift = db.Vector(round(int(x) / scale) - outline.left, round(int(y) / scale) - outline.bottom)
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(codes[orientations[orient]], shift.x, shift.y)))
print(f"placed {len(macros)} macros again from the DEF")

empty = sorted(name for name in placed if layout.cell(name).is_empty())
if empty:
    sys.exit(f"no layout for {len(empty)} cells, such as {', '.join(empty[:5])}")

layout.write(args.out)
print(f"wrote {args.out}: {len(placed)} kinds of cell under {args.top}")
