"""Density run summary."""

import argparse
import glob
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import defaultdict

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("--gds", help="also give the sparsest and densest 800 um window of each layer")
parser.add_argument("--top", default="zillah_chip")
args = parser.parse_args()

# Read the global densities from the deck's log
logs = glob.glob(f"{args.folder}/*_density.log")
if not logs:
    sys.exit(f"density: no log in {args.folder}")
table = {}
for line in open(logs[0], encoding="utf-8", errors="replace"):
    found = re.search(r": (\w+)\s+Density % =\s*([\d.]+)%\s+\[(.*)\]", line)
    if found:
        table[found.group(1)] = (float(found.group(2)), found.group(3))
if not table:
    sys.exit(f"density: no density table in {logs[0]}, the run did not finish")
for layer, (percent, limits) in table.items():
    print(f"density: {layer:10s} {percent:6.2f}%  {limits}")

# Count the markers and take the worst window of each rule
reports = glob.glob(f"{args.folder}/*.lyrdb")
if not reports:
    sys.exit(f"density: no report in {args.folder}")
markers = defaultdict(list)
for report in reports:
    print(f"density: reading {report}")
    root = ElementTree.parse(report).getroot()
    for item in root.iter("item"):
        rule = item.findtext("category", "").strip("'")
        ratio = None
        for value in item.iter("value"):
            found = re.search(r"ratio_percent\s*:\s*([\d.]+)", value.text or "")
            if found:
                ratio = float(found.group(1))
        markers[rule].append(ratio)
for rule, ratios in sorted(markers.items()):
    known = [ratio for ratio in ratios if ratio is not None]
    worst = f", {min(known):.2f} to {max(known):.2f}%" if known else ""
    print(f"density: {rule} {len(ratios)} markers{worst}")
total = sum(len(ratios) for ratios in markers.values())
print(f"density: {total} markers")

# Sum each layer over the deck's windows: 800 um at 400 um steps from the
# lower left, and one more row and column flush with the upper right edge
if args.gds:
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"density: no cell {args.top} in {args.gds}")
    size = top.dbbox().right
    starts = list(range(0, int(size - 800) + 1, 400))
    if starts[-1] + 800 < size:
        starts.append(size - 800)
    layers = {"Activ": (1, [0, 20, 22]), "GatPoly": (5, [0, 22]), "Metal1": (8, [0, 22]),
              "Metal2": (10, [0, 22]), "Metal3": (30, [0, 22]), "Metal4": (50, [0, 22]),
              "Metal5": (67, [0, 22]), "TopMetal1": (126, [0, 22]), "TopMetal2": (134, [0, 22])}
    for name, (layer, datatypes) in layers.items():
        region = db.Region()
        for datatype in datatypes:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                region.insert(db.Region(top.begin_shapes_rec(index)))
        slits = layout.find_layer(layer, 24)
        if slits is not None:
            region -= db.Region(top.begin_shapes_rec(slits))
        region.merge()
        ratios = []
        for x in starts:
            for y in starts:
                window = db.DBox(x, y, x + 800, y + 800).to_itype(layout.dbu)
                ratios.append((region.area(window) / window.area(), x, y))
        low, high = min(ratios), max(ratios)
        print(f"density: {name:10s} windows {low[0] * 100:6.2f}% at ({low[1]:.0f}, {low[2]:.0f}) "
              f"to {high[0] * 100:6.2f}% at ({high[1]:.0f}, {high[2]:.0f})", flush=True)

sys.exit(1 if total else 0)
