# ----------------------------------------------------------------------------
# stream.py : routed DEF to GDS with the kit's cell layouts
# ----------------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------
# LEF files are given with absolute paths: KLayout reads relative ones from
# the DEF's folder and drops the vias it cannot find with only a warning.
# Cells are left empty here and filled from the kit's GDS below.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.abspath(args.map)
config.lef_files = [os.path.abspath(lef) for lef in args.lef]
config.read_lef_with_def = False
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
for gds in args.gds:
    layout.read(gds)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Only cells that the DEF places are judged: the SRAM layouts hold empty
# bit-cell frame cells of their own.
empty = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()]
if empty:
    sys.exit(f"stream: no layout for {len(empty)} cells: {' '.join(sorted(empty)[:10])}")
vias = [index for index in top.each_child_cell() if layout.cell(index).name.startswith("VIA_")]
if not vias:
    sys.exit(f"stream: {top.name} holds no vias")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Top-level pins are drawn on the pin purpose (datatype 2); any part that the
# drawing purpose (datatype 0) lacks is copied there, since DRC decks read
# metal from the drawing purpose alone.
metals = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
for name, number in metals.items():
    pins = layout.find_layer(number, 2)
    if pins is None:
        continue
    drawing = layout.layer(number, 0)
    missing = db.Region(top.shapes(pins)) - db.Region(top.shapes(drawing))
    if not missing.is_empty():
        top.shapes(drawing).insert(missing)
        print(f"stream: {name} pins copied to the drawing purpose, {missing.count()} shapes")

layout.write(args.out)
print(f"stream: wrote {args.out}, top cell {top.name}, {len(list(top.called_cells()))} cells, {len(vias)} via cells")
