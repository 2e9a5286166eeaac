#!/usr/bin/env python3
"""Spare-cell check: count, distance from every cell to a group, tied inputs."""

import argparse
import sys
from collections import defaultdict

from defread import read_def, read_lef_sizes, read_used_spares

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--distance", type=float, default=150.0)
parser.add_argument("--share", type=float, default=2.0)
parser.add_argument("--used", help="the ECO's list of the spare cells that it connected")
args = parser.parse_args()

print(f"check_spares: reading {args.def_file}")
sizes, classes, pins = read_lef_sizes(args.lef)
units, die, components, nets = read_def(args.def_file)
failures = 0

# Read the ECO's list of used spares, which count as functional cells
used = {}
if args.used:
    used, faults = read_used_spares(args.used, components, units)
    for fault in faults[:10]:
        print(f"FAIL: {fault}")
    print(f"check_spares: {len(used)} used spares on {args.used}, {len(faults)} faults in the list")
    if faults:
        failures += 1

# Sort the cells into spares and functional cells
not_functional = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antennanp")
spares = {}
functional = {}
for name, (master, x, y, orient, status) in components.items():
    if classes.get(master, "").split()[0:1] != ["CORE"]:
        continue
    if x is None:
        print(f"FAIL: {name} is not placed")
        sys.exit(1)
    if master.startswith(not_functional):
        continue
    width, height = sizes[master]
    centre = (x / units + width / 2, y / units + height / 2)
    if name.startswith("spare_") and name not in used:
        spares[name] = (master, centre)
    else:
        functional[name] = centre

# Group the spares by their prefix, spare_NNN. Once the ECO has used some,
# a group whose gates are all used no longer counts.
groups = defaultdict(list)
for name, (master, centre) in spares.items():
    groups["_".join(name.split("_")[:2])].append(centre)
if args.used:
    with_gates = {"_".join(name.split("_")[:2]) for name, (master, _) in spares.items() if "tie" not in master}
    groups = {group: members for group, members in groups.items() if group in with_gates}
group_centres = []
for members in groups.values():
    group_centres.append((sum(c[0] for c in members) / len(members), sum(c[1] for c in members) / len(members)))
spare_gates = sum(1 for master, _ in spares.values() if "tie" not in master)
if args.used:
    print(f"check_spares: {len(functional)} functional cells with {len(used)} used spares, "
          f"{len(groups)} groups with unused gates, {spare_gates} unused spare gates")
else:
    print(f"check_spares: {len(functional)} functional cells, {len(groups)} groups, {spare_gates} spare gates")

share = 100.0 * spare_gates / max(1, len(functional))
print(f"check_spares: spare share {share:.2f}% (at least {args.share}%)")
if share < args.share:
    print(f"FAIL: spare share {share:.2f}% is below {args.share}%")
    failures += 1

# Find each cell's nearest group through a coarse grid of buckets
bucket = args.distance
buckets = defaultdict(list)
for gx, gy in group_centres:
    buckets[(int(gx // bucket), int(gy // bucket))].append((gx, gy))
worst = 0.0
worst_cell = None
far = 0
for name, (cx, cy) in functional.items():
    bx, by = int(cx // bucket), int(cy // bucket)
    best = float("inf")
    for dx in (-1, 0, 1):
        for dy in (-1, 0, 1):
            for gx, gy in buckets.get((bx + dx, by + dy), ()):
                best = min(best, abs(gx - cx) + abs(gy - cy))
    if best == float("inf"):
        best = min((abs(gx - cx) + abs(gy - cy) for gx, gy in group_centres), default=best)
    if best > worst:
        worst, worst_cell = best, name
    if best > args.distance:
        far += 1
print(f"check_spares: farthest cell {worst_cell} at {worst:.1f} um (at most {args.distance} um)")
if far:
    print(f"FAIL: {far} cells lie more than {args.distance} um from a spare group")
    failures += 1

# Every spare input must be on a net driven only by a tie cell
driver_of = {}
for net, terminals in nets.items():
    for inst, pin in terminals:
        driver_of[(inst, pin)] = net
tie_nets = set()
for net, terminals in nets.items():
    for inst, pin in terminals:
        if inst in components and components[inst][0].startswith("sg13g2_tie"):
            tie_nets.add(net)
untied = 0
for name, (master, _) in spares.items():
    if "tie" in master:
        continue
    for pin, direction in pins.get(master, {}).items():
        if direction != "INPUT":
            continue
        net = driver_of.get((name, pin))
        if net is None or net not in tie_nets:
            untied += 1
            if untied <= 5:
                print(f"FAIL: {name}/{pin} is not tied ({net})")
print(f"check_spares: {untied} untied spare inputs")
if untied:
    failures += 1

# Hold the list to the netlist: a used spare has left its tie nets, and a
# spare that left them is on the list
if args.used:
    still_tied = 0
    for name in sorted(used):
        for pin, direction in pins.get(components[name][0], {}).items():
            if direction != "INPUT":
                continue
            net = driver_of.get((name, pin))
            if net is None or net in tie_nets:
                still_tied += 1
                print(f"FAIL: {name}/{pin} is on the used list but {'open' if net is None else 'on tie net ' + net}")
    unlisted = 0
    for name, (master, _) in sorted(spares.items()):
        off_tie = [pin for pin, direction in pins.get(master, {}).items() if direction == "INPUT"
                   and driver_of.get((name, pin)) is not None and driver_of[(name, pin)] not in tie_nets]
        if off_tie and "tie" not in master:
            unlisted += 1
            print(f"FAIL: {name} is used but not on the list ({off_tie[0]} on {driver_of[(name, off_tie[0])]})")
    print(f"check_spares: {still_tied} inputs of used spares on tie nets or open, {unlisted} used spares not on the list")
    if still_tied or unlisted:
        failures += 1

print("check_spares: PASS" if failures == 0 else f"check_spares: FAIL ({failures} checks)")
sys.exit(1 if failures else 0)
