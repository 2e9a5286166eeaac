#!/usr/bin/env python3
"""Hand-off GDS against the one that sign-off judged"""

import argparse
import hashlib
import json
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--run", required=True, help="the sign-off run's folder")
parser.add_argument("--judged", required=True, help="the GDS as the sign-off configuration names it")
parser.add_argument("--die", type=float, required=True, help="die edge in um")
args = parser.parse_args()

faults = []

# Compare the checksum with the run's record
report = json.load(open(os.path.join(args.run, "report.json")))
with open(args.gds, "rb") as handle:
    handed = hashlib.sha256(handle.read()).hexdigest()
judged = report["inputs"].get(args.judged)
print(f"check_gds: judged {judged}")
print(f"check_gds: handed {handed}")
if handed != judged:
    faults.append(f"{args.gds} is not the GDS that the run judged")
for check in ("drc", "lvs"):
    status = report["checks"].get(check, {}).get("status")
    print(f"check_gds: sign-off check {check}: {status}")
    if status != "pass":
        faults.append(f"check {check} is {status}")

# Read the layout back: one top cell on the die, with seal ring and fill
layout = db.Layout()
layout.read(args.gds)
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != "zillah_chip":
    faults.append(f"top cells are {[cell.name for cell in tops]}, not zillah_chip alone")
else:
    box = tops[0].dbbox()
    print(f"check_gds: top cell zillah_chip, {box.width():.3f} by {box.height():.3f} um")
    if abs(box.width() - args.die) > 0.001 or abs(box.height() - args.die) > 0.001:
        faults.append(f"the top cell is not the {args.die} um die")
    children = {layout.cell(instance.cell_index).name for instance in tops[0].each_inst()}
    fill = sorted(name for name in children if "FILL" in name.upper() and not name.startswith("sg13g2_"))
    print(f"check_gds: seal ring {'present' if 'sealring' in children else 'missing'}, fill cells {' '.join(fill)}")
    if "sealring" not in children:
        faults.append("no seal ring")
    if not fill:
        faults.append("no fill")

for fault in faults:
    print(f"check_gds: {fault}")
if faults:
    print(f"check_gds: FAIL, {len(faults)} faults")
    sys.exit(1)
print("check_gds: PASS, the hand-off GDS is the one that sign-off judged, with seal ring and fill")
