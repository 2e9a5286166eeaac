#!/usr/bin/env python3
"""Manifest of the hand-off folder"""

import argparse
import csv
import fnmatch
import hashlib
import os
import sys

# Speed grades of the layout, with their sign-off configurations
GRADES = {"150": "signoff/zillah_chip_150.toml", "133": "signoff/zillah_chip.toml"}
LAYOUT_CONFIG = GRADES["150"]

# Each item: pattern under the hand-off folder, what it is, the command that made it
ITEMS = [
    ("zillah_chip.gds", "merged GDS with seal ring and fill",
     "make pnr-gds (flow/gds.py, the kit's sealring.py and filler.py, flow/fill.py)"),
    ("zillah_chip.pads.csv", "pad table", "python3 scripts/pad_table.py build/pnr/zillah_chip.def"),
    ("zillah_chip.spares.csv", "spare-cell map", "python3 scripts/spare_map.py build/pnr/zillah_chip.def"),
    ("zillah_chip.spares.png", "spare-cell picture", "python3 scripts/spare_map.py --picture"),
    ("zillah_chip.v", "routed netlist as equivalence proved it",
     f"signoff run {LAYOUT_CONFIG} (layout export of build/pnr/zillah_chip.def)"),
    ("views/zillah_chip.lef", "abstract", "make pnr-views (flow/views.tcl, slow corner session)"),
    ("views/zillah_chip_*.lib", "timing view at the 150 MHz grade",
     "make pnr-views with CORE_PERIOD=6.667 (flow/views.tcl, one corner a session)"),
    ("views/*.log", "timing view log", "make pnr-views"),
    ("spef/zillah_chip.*.spef", "parasitics, the same in the run of each grade",
     f"signoff run {LAYOUT_CONFIG} (parasitics)"),
    ("sdc/zillah_chip.*.sdc", "constraints shared by the grades", "constraints/ in the repository"),
    ("ir/checks/*", "IR report at 1.25 times the workload power of the 150 MHz grade",
     "make checks (scripts/check_ir.tcl)"),
]
for grade, config in GRADES.items():
    ITEMS += [
        (f"sdc/{grade}/zillah_chip.*.sdc", f"constraints of the {grade} MHz grade, which set its core period",
         "make handoff"),
        (f"timing/{grade}/*/*/*.rpt", f"timing report of the {grade} MHz grade", f"signoff run {config} (timing)"),
        (f"ir/signoff/{grade}/*", f"IR report at the workload power of the {grade} MHz grade",
         f"signoff run {config} (ir)"),
        (f"signoff/{grade}/report.json",
         f"sign-off report of the {grade} MHz grade with its verdict and input checksums", f"signoff run {config}"),
    ]

# Items that a release made by ECO adds
ECO_ITEMS = [
    ("zillah_chip.masks.csv", "mask list, the GDS layers that differ from release 1.0",
     "make eco-perr-xor (scripts/gds_xor.py)"),
    ("zillah_chip.spares_used.csv", "spare cells that the ECO used", "make eco-perr-layout (eco/perr/eco.tcl)"),
]

parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("--layout", default="build/pnr")
parser.add_argument("--eco", action="store_true")
args = parser.parse_args()

# Name the layout folder of this release
ITEMS = [(pattern, what, made_by.replace("build/pnr", args.layout))
         for pattern, what, made_by in ITEMS + (ECO_ITEMS if args.eco else [])]

# Match every file to exactly one item, and every item to a file
rows = []
unmatched = []
used = set()
for root, _, files in os.walk(args.folder):
    for name in sorted(files):
        path = os.path.relpath(os.path.join(root, name), args.folder)
        if path == "MANIFEST.csv":
            continue
        matches = [item for item in ITEMS if fnmatch.fnmatch(path, item[0])]
        if len(matches) != 1:
            unmatched.append(path)
            continue
        used.add(matches[0][0])
        with open(os.path.join(root, name), "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        rows.append({"item": matches[0][1], "path": path, "sha256": digest, "made_by": matches[0][2]})
        print(f"handoff_manifest: {digest[:16]} {path}")

missing = [item[0] for item in ITEMS if item[0] not in used]
rows.sort(key=lambda row: row["path"])
with open(os.path.join(args.folder, "MANIFEST.csv"), "w", newline="") as handle:
    writer = csv.DictWriter(handle, ["item", "path", "sha256", "made_by"])
    writer.writeheader()
    writer.writerows(rows)
for path in unmatched:
    print(f"handoff_manifest: {path} matches no item")
for pattern in missing:
    print(f"handoff_manifest: no file for {pattern}")
if unmatched or missing:
    print(f"handoff_manifest: FAIL, {len(missing)} items missing, {len(unmatched)} files unlisted")
    sys.exit(1)
print(f"handoff_manifest: PASS, {len(rows)} files of {len(ITEMS)} items in {args.folder}/MANIFEST.csv")
