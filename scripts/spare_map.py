#!/usr/bin/env python3
"""Spare-cell map of the routed chip"""

import argparse
import csv
import sys
from collections import defaultdict

from defread import read_def, read_lef_sizes

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--kinds", help="the spare stage's group table, for each group's reason")
parser.add_argument("--out", required=True)
parser.add_argument("--picture", help="PNG of the groups over the die")
args = parser.parse_args()

# Collect the spare instances by group
print(f"spare_map: reading {args.def_file}")
sizes, classes, pins = read_lef_sizes(args.lef)
units, die, components, nets = read_def(args.def_file)
groups = defaultdict(dict)
for name, (master, x, y, orient, status) in components.items():
    if name.startswith("spare_"):
        groups["_".join(name.split("_")[:2])][name] = (master, x, y)
kinds = {}
if args.kinds:
    with open(args.kinds, newline="") as handle:
        kinds = {row["group"]: row["kind"] for row in csv.DictReader(handle)}

net_of = {}
for net, terminals in nets.items():
    for inst, pin in terminals:
        net_of[(inst, pin)] = net
tie_net = {}
for net, terminals in nets.items():
    for inst, pin in terminals:
        if inst in components and components[inst][0].startswith("sg13g2_tie"):
            tie_net[net] = inst

# Describe each group and hold its inputs to its own tie cells
faults = []
rows = []
for group in sorted(groups):
    members = groups[group]
    boxes = []
    cells = []
    ties = []
    tied = 0
    for name in sorted(members):
        master, x, y = members[name]
        if x is None or master not in sizes:
            faults.append(f"{name} ({master}) is not placed or has no LEF size")
            continue
        width, height = sizes[master]
        boxes.append((x / units, y / units, x / units + width, y / units + height))
        if master.startswith("sg13g2_tie"):
            ties.append(name)
            continue
        cells.append(f"{name}:{master}")
        for pin, direction in pins.get(master, {}).items():
            if direction != "INPUT":
                continue
            driver = tie_net.get(net_of.get((name, pin)))
            if driver is None or not driver.startswith(group + "_"):
                faults.append(f"{name}/{pin} is not tied within {group} ({net_of.get((name, pin))})")
            else:
                tied += 1
    if not boxes:
        continue
    if not ties or not cells:
        faults.append(f"{group} has {len(cells)} gates and {len(ties)} tie cells")
    x0, y0 = min(box[0] for box in boxes), min(box[1] for box in boxes)
    x1, y1 = max(box[2] for box in boxes), max(box[3] for box in boxes)
    if not (die[0] / units <= x0 and x1 <= die[2] / units and die[1] / units <= y0 and y1 <= die[3] / units):
        faults.append(f"{group} lies outside the die")
    rows.append({"group": group, "kind": kinds.get(group, ""), "x_um": f"{(x0 + x1) / 2:.2f}",
                 "y_um": f"{(y0 + y1) / 2:.2f}", "box_um": f"{x0:.2f} {y0:.2f} {x1:.2f} {y1:.2f}",
                 "cells": " ".join(cells), "tie_cells": " ".join(ties), "tied_inputs": tied})

with open(args.out, "w", newline="") as handle:
    writer = csv.DictWriter(handle, ["group", "kind", "x_um", "y_um", "box_um", "cells", "tie_cells", "tied_inputs"])
    writer.writeheader()
    writer.writerows(rows)
cell_count = sum(len(row["cells"].split()) for row in rows)
print(f"spare_map: wrote {len(rows)} groups, {cell_count} spare gates and flops, "
      f"{sum(row['tied_inputs'] for row in rows)} tied inputs to {args.out}")
if kinds and set(kinds) != {row["group"] for row in rows}:
    faults.append(f"{len(kinds)} groups at the spare stage, {len(rows)} in the routed chip")

# Draw the die, the macros and the groups, each group as a 30 um square
if args.picture:
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("spare_map")
    die_layer = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    group_layer = layout.layer(3, 0)
    top.shapes(die_layer).insert(db.DBox(die[0] / units, die[1] / units, die[2] / units, die[3] / units))
    for name, (master, x, y, orient, status) in components.items():
        if classes.get(master, "").startswith("BLOCK") and x is not None:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            top.shapes(macro_layer).insert(db.DBox(x / units, y / units, x / units + width, y / units + height))
    for row in rows:
        x, y = float(row["x_um"]), float(row["y_um"])
        top.shapes(group_layer).insert(db.DBox(x - 15, y - 15, x + 15, y + 15))
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    view.max_hier()
    for layer, colour, pattern in ((die_layer, 0x404040, 1), (macro_layer, 0x8080a0, 0), (group_layer, 0xc02020, 0)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.zoom_fit()
    view.save_image(args.picture, 1200, 1200)
    print(f"spare_map: drew {len(rows)} groups in {args.picture}")

for fault in faults[:10]:
    print(f"spare_map: {fault}")
if faults:
    print(f"spare_map: FAIL, {len(faults)} faults")
    sys.exit(1)
print(f"spare_map: PASS, {len(rows)} groups, every spare input tied within its group")
