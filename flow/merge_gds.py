# ============================================================================
# merge_gds.py   Final layout from its DEF and the cells' GDS
# ============================================================================

import argparse
import fnmatch
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cell layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology of the platform")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", nargs="*", default=[], help="cells that no GDS holds")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# LEF paths are given whole, because relative ones count from the DEF's
# folder and the vias are lost, with a warning only, where they miss
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
options.lefdef_config.lef_files = args.lef

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"merge_gds: {args.def_file} holds no cell {args.top}")
# Cells of the LEF macros that the design places; the reader's via cells
# are no concern here
masters = set()
for path in args.lef:
    with open(path) as lef:
        masters |= {line.split()[1] for line in lef if line.startswith("MACRO ")}
placed = {layout.cell(index).name for index in top.called_cells()} & masters

# Cell views replace the abstracts that the LEF gave
supplied = set()
for path in args.gds:
    library = db.Layout()
    library.read(path)
    supplied |= {cell.name for cell in library.each_cell()}
gds_options = db.LoadLayoutOptions()
gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in args.gds:
    layout.read(path, gds_options)

missing = sorted(placed - supplied)
refused = [name for name in missing if not any(fnmatch.fnmatch(name, pattern) for pattern in args.allow_empty)]
if refused:
    sys.exit(f"merge_gds: no GDS for {len(refused)} cells, such as {', '.join(refused[:5])}")

# Macros without a layout stay empty, so that their abstract's blockages
# do not become metal
for name in missing:
    layout.cell(name).clear()

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

layout.write(args.out)
print(f"merge_gds: {args.out}, {len(placed)} cells placed, {len(missing)} left empty: {', '.join(missing)}")
