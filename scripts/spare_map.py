#!/usr/bin/env python3
"""Spare-cell map of the routed chip"""

import argparse
import csv
import sys
from collections import defaultdict

from defread import read_def, read_lef_sizes, read_used_spares

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--kinds", help="the spare stage's group table, for each group's reason")
parser.add_argument("--out", required=True)
parser.add_argument("--picture", help="PNG of the groups over the die")
parser.add_argument("--used", help="the ECO's list of the spare cells that it connected")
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

# Read the ECO's list of used spares
faults = []
used = {}
if args.used:
    used, list_faults = read_used_spares(args.used, components, units)
    faults += list_faults
    print(f"spare_map: {len(used)} used spares on {args.used}, {len(list_faults)} faults in the list")

# Describe each group and hold its inputs to its own tie cells. A used
# spare must have left the tie nets, and a spare that left them must be
# on the list.
rows = []
for group in sorted(groups):
    members = groups[group]
    boxes = []
    cells = []
    ties = []
    used_cells = []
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
        inputs = [pin for pin, direction in pins.get(master, {}).items() if direction == "INPUT"]
        if name in used:
            used_cells.append(f"{name}:{master}")
            for pin in inputs:
                if net_of.get((name, pin)) is None or net_of[(name, pin)] in tie_net:
                    faults.append(f"{name}/{pin} is on the used list but still tied or open ({net_of.get((name, pin))})")
            continue
        cells.append(f"{name}:{master}")
        off_tie = [pin for pin in inputs if net_of.get((name, pin)) is not None and net_of[(name, pin)] not in tie_net]
        if args.used and off_tie:
            faults.append(f"{name} is used but not on the list ({off_tie[0]} on {net_of[(name, off_tie[0])]})")
        for pin in inputs:
            driver = tie_net.get(net_of.get((name, pin)))
            if driver is None or not driver.startswith(group + "_"):
                faults.append(f"{name}/{pin} is not tied within {group} ({net_of.get((name, pin))})")
            else:
                tied += 1
    if not boxes:
        continue
    if not ties or not (cells or used_cells):
        faults.append(f"{group} has {len(cells)} gates and {len(ties)} tie cells")
    x0, y0 = min(box[0] for box in boxes), min(box[1] for box in boxes)
    x1, y1 = max(box[2] for box in boxes), max(box[3] for box in boxes)
    if not (die[0] / units <= x0 and x1 <= die[2] / units and die[1] / units <= y0 and y1 <= die[3] / units):
        faults.append(f"{group} lies outside the die")
    row = {"group": group, "kind": kinds.get(group, ""), "x_um": f"{(x0 + x1) / 2:.2f}",
           "y_um": f"{(y0 + y1) / 2:.2f}", "box_um": f"{x0:.2f} {y0:.2f} {x1:.2f} {y1:.2f}",
           "cells": " ".join(cells), "tie_cells": " ".join(ties), "tied_inputs": tied}
    if args.used:
        row["used_cells"] = " ".join(used_cells)
    rows.append(row)

# Write the table, with a column of the used spares when there is a list
columns = ["group", "kind", "x_um", "y_um", "box_um", "cells", "tie_cells", "tied_inputs"]
if args.used:
    columns.append("used_cells")
with open(args.out, "w", newline="") as handle:
    writer = csv.DictWriter(handle, columns)
    writer.writeheader()
    writer.writerows(rows)
cell_count = sum(len(row["cells"].split()) for row in rows)
print(f"spare_map: wrote {len(rows)} groups, {cell_count} spare gates and flops, "
      f"{sum(row['tied_inputs'] for row in rows)} tied inputs to {args.out}")
if args.used:
    print(f"spare_map: {sum(len(row['used_cells'].split()) for row in rows)} used spares marked in {args.out}")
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
    used_layer = layout.layer(4, 0)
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

    # Mark each used spare as a 40 um square over its group
    for name in used:
        master, x, y, orient, status = components[name]
        width, height = sizes.get(master, (0.0, 0.0))
        cx, cy = x / units + width / 2, y / units + height / 2
        top.shapes(used_layer).insert(db.DBox(cx - 20, cy - 20, cx + 20, cy + 20))
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    view.max_hier()
    for layer, colour, pattern in ((die_layer, 0x404040, 1), (macro_layer, 0x8080a0, 0), (group_layer, 0xc02020, 0),
                                   (used_layer, 0x20a040, 0)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.zoom_fit()
    view.save_image(args.picture, 1200, 1200)
    if args.used:
        print(f"spare_map: drew {len(rows)} groups and {len(used)} used spares in green in {args.picture}")
    else:
        print(f"spare_map: drew {len(rows)} groups in {args.picture}")

for fault in faults[:10]:
    print(f"spare_map: {fault}")
if faults:
    print(f"spare_map: FAIL, {len(faults)} faults")
    sys.exit(1)
if args.used:
    print(f"spare_map: PASS, {len(rows)} groups, {len(used)} used spares on the list, "
          f"every unused spare input tied within its group")
else:
    print(f"spare_map: PASS, {len(rows)} groups, every spare input tied within its group")
