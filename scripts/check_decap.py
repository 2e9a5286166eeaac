#!/usr/bin/env python3
"""Decap and utilization check: no row gap wide enough for a decap cell is left without one."""

import argparse
import re
import sys
from collections import defaultdict

from defread import read_def, read_lef_sizes

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--decap", default="sg13g2_decap_4")
parser.add_argument("--utilization", type=float, default=53.0)
args = parser.parse_args()

print(f"check_decap: reading {args.def_file}")
sizes, classes, pins = read_lef_sizes(args.lef)
units, die, components, nets = read_def(args.def_file)
text = open(args.def_file, errors="replace").read()

# Rows and the core they cover
rows = []
for name, site, x, y, orient, count, step in re.findall(
        r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
    rows.append((int(y), int(x), int(x) + int(count) * int(step)))
if not rows:
    print("FAIL: no rows in the DEF")
    sys.exit(1)
core_x0 = min(row[1] for row in rows) / units
core_x1 = max(row[2] for row in rows) / units
core_y0 = min(row[0] for row in rows) / units
row_height = sizes.get("sg13g2_inv_1", (0, 3.78))[1]
core_y1 = max(row[0] for row in rows) / units + row_height
core_area = (core_x1 - core_x0) * (core_y1 - core_y0)

# Cover each row with every core cell but plain fill
decap_width = sizes[args.decap][0] * units
cover = defaultdict(list)
logic_area = 0.0
decap_cells = 0
macro_area = 0.0
for name, (master, x, y, orient, status) in components.items():
    kind = classes.get(master, "")
    if x is None or not (kind.startswith("BLOCK") or kind.startswith("CORE")):
        continue
    width, height = sizes[master]
    if kind.startswith("BLOCK"):
        macro_area += width * height
        continue
    if not kind.startswith("CORE"):
        continue
    if master.startswith("sg13g2_decap"):
        decap_cells += 1
    elif not master.startswith("sg13g2_fill"):
        logic_area += width * height
    if not master.startswith("sg13g2_fill"):
        cover[y].append((x, x + int(round(width * units))))

# Measure each row segment against its own cells, since a macro splits a
# row into several segments at one height
gaps = 0
widest = 0
for y, x0, x1 in rows:
    cursor = x0
    inside = [(max(start, x0), min(end, x1)) for start, end in cover.get(y, []) if end > x0 and start < x1]
    for start, end in sorted(inside) + [(x1, x1)]:
        if start - cursor >= decap_width:
            gaps += 1
            widest = max(widest, start - cursor)
        cursor = max(cursor, end)

utilization = 100.0 * (logic_area + macro_area) / core_area
print(f"check_decap: core {core_x1 - core_x0:.1f} x {core_y1 - core_y0:.1f} um, {decap_cells} decap cells")
print(f"check_decap: utilization {utilization:.1f}% (logic {logic_area:.0f} um2, macros {macro_area:.0f} um2; at most {args.utilization}%)")
print(f"check_decap: {gaps} row gaps wide enough for {args.decap} hold none (widest {widest / units:.2f} um)")
failures = 0
if gaps:
    print(f"FAIL: {gaps} gaps could take a decap cell")
    failures += 1
if utilization > args.utilization:
    print(f"FAIL: utilization {utilization:.1f}% is above {args.utilization}%")
    failures += 1
print("check_decap: PASS" if failures == 0 else f"check_decap: FAIL ({failures} checks)")
sys.exit(1 if failures else 0)
