"""Stream the routed chip to GDS and merge the cell, pad and SRAM layouts."""

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--map", dest="map_file", required=True)
parser.add_argument("--top", default="zillah_chip")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the DEF with the platform's layer map. The technology keeps its LEF and
# map paths relative to the DEF's folder, so every path is made absolute here;
# a missing LEF costs the vias with no more than a warning.
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
config = options.lefdef_config
config.map_file = os.path.abspath(args.map_file)
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
layout = db.Layout()
print(f"gds: reading {args.def_file}")
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")

# Empty the abstracts that the LEF views gave, keeping the generated vias
masters = set()
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name.startswith("VIA"):
        continue
    masters.add(cell.name)
    cell.clear()
print(f"gds: {len(masters)} cell masters to take from the libraries")

# Merge the libraries' layouts into the cells of the same name
for path in args.gds:
    print(f"gds: merging {path}")
    layout.read(path)

# Fail on any master that no library filled
empty = sorted(name for name in masters if layout.cell(name).bbox().empty())
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout, such as {', '.join(empty[:5])}")

# Keep only the chip and what it instantiates
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

save = db.SaveLayoutOptions()
save.write_context_info = False
layout.write(args.out, save)
print(f"gds: wrote {args.out}, {layout.cells()} cells")
