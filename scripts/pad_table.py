#!/usr/bin/env python3
"""Pad table of the routed chip"""

import argparse
import csv
import re
import sys

from defread import read_def, read_lef_sizes

FIELDS = ["edge", "slot", "net", "kind", "pad", "cell", "bond_x_um", "bond_y_um"]
SUPPLY_CELLS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS",
                "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}
TOLERANCE_UM = 0.001

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--lef", action="append", required=True)
group = parser.add_mutually_exclusive_group(required=True)
group.add_argument("--out", help="write the table, then check it against the DEF")
group.add_argument("--check", help="check an existing table against the DEF")
args = parser.parse_args()


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        sys.exit(f"pad_table: FAIL, {args.def_file} has no {name} section")
    return match.group(1)


def box_centre(master, x, y, orient):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2, width, height


# Read the ports, the pad nets and the placed ring
print(f"pad_table: reading {args.def_file}")
sizes, classes, _ = read_lef_sizes(args.lef)
units, die, components, _ = read_def(args.def_file)
die_um = [value / units for value in die]
text = open(args.def_file, errors="replace").read()

signal_ports = set()
for statement in section(text, "PINS").split(";"):
    match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
    if match and re.search(r"\+\s+USE\s+(SIGNAL|CLOCK)", statement):
        signal_ports.add(match.group(1).replace("\\", ""))

terminal_net = {}
for statement in section(text, "SPECIALNETS").split(";"):
    match = re.search(r"-\s+(\S+)", statement)
    if not match:
        continue
    net = match.group(1).replace("\\", "")
    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]):
        if inst not in ("*", "PIN"):
            terminal_net[(inst.replace("\\", ""), pin)] = net

pad_cells = {}
bond_pads = {}
for name, (master, x, y, orient, status) in components.items():
    kind = classes.get(master, "")
    if x is None and (kind.startswith("PAD") or kind == "COVER"):
        sys.exit(f"pad_table: FAIL, {name} is not placed")
    if kind.startswith("PAD") and kind != "PAD SPACER":
        pad_cells[name] = (master,) + box_centre(master, x, y, orient)
    elif kind == "COVER" and (name, "pad") in terminal_net:
        bond_pads[name] = (master,) + box_centre(master, x, y, orient)
print(f"pad_table: {len(pad_cells)} pad cells, {len(bond_pads)} bond pads, {len(signal_ports)} signal ports")


def edge_of(cx, cy):
    distances = {"south": cy - die_um[1], "north": die_um[3] - cy, "west": cx - die_um[0], "east": die_um[2] - cx}
    return min(distances, key=distances.get)


# Pair each pad cell with the bond pad on its axis, outside it
def expected_rows():
    rows = []
    used = {}
    for name, (master, cx, cy, width, height) in pad_cells.items():
        edge = edge_of(cx, cy)
        across = 0 if edge in ("south", "north") else 1
        candidates = []
        for bond, (_, bx, by, _, _) in bond_pads.items():
            along = abs((bx, by)[across] - (cx, cy)[across])
            outward = {"south": cy - by, "north": by - cy, "west": cx - bx, "east": bx - cx}[edge]
            if along < TOLERANCE_UM and outward > 0:
                candidates.append((outward, bond))
        if not candidates:
            rows.append({"pad": name, "error": "has no bond pad on its axis"})
            continue
        bond = min(candidates)[1]
        used.setdefault(bond, []).append(name)
        net = terminal_net[(bond, "pad")]
        kind = "supply" if master in SUPPLY_CELLS else "signal"
        if kind == "supply" and SUPPLY_CELLS[master] != net:
            rows.append({"pad": name, "error": f"is a {master} whose bond pad is on {net}"})
        if kind == "signal" and terminal_net.get((name, "pad")) != net:
            rows.append({"pad": name, "error": f"pad pin is on {terminal_net.get((name, 'pad'))}, its bond pad on {net}"})
        _, bx, by, _, _ = bond_pads[bond]
        rows.append({"edge": edge, "net": net, "kind": kind, "pad": name, "cell": master,
                     "bond_x_um": f"{bx:.3f}", "bond_y_um": f"{by:.3f}", "along": (cx, cy)[across]})
    for bond, pads in used.items():
        if len(pads) > 1:
            rows.append({"pad": pads[0], "error": f"shares bond pad {bond} with {len(pads) - 1} more"})
    placed = [row for row in rows if "error" not in row]
    for edge in ("south", "west", "north", "east"):
        on_edge = sorted((row for row in placed if row["edge"] == edge), key=lambda row: row["along"])
        for slot, row in enumerate(on_edge):
            row["slot"] = str(slot)
    return rows


rows = expected_rows()
faults = [f"{row['pad']} {row['error']}" for row in rows if "error" in row]
rows = [row for row in rows if "error" not in row]

if args.out:
    order = {"south": 0, "west": 1, "north": 2, "east": 3}
    with open(args.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, FIELDS, extrasaction="ignore")
        writer.writeheader()
        for row in sorted(rows, key=lambda row: (order[row["edge"]], int(row["slot"]))):
            writer.writerow(row)
    print(f"pad_table: wrote {len(rows)} pads to {args.out}")
table_path = args.out or args.check

# Read the table back and hold it to the DEF
print(f"pad_table: checking {table_path} against {args.def_file}")
with open(table_path, newline="") as handle:
    reader = csv.DictReader(handle)
    if reader.fieldnames != FIELDS:
        faults.append(f"columns are {reader.fieldnames}, not {FIELDS}")
    table = list(reader)
expected = {row["pad"]: row for row in rows}
seen = {}
for row in table:
    seen[row.get("pad")] = seen.get(row.get("pad"), 0) + 1
for pad in pad_cells:
    if seen.get(pad, 0) != 1:
        faults.append(f"pad {pad} appears {seen.get(pad, 0)} times")
for pad in seen:
    if pad not in pad_cells:
        faults.append(f"{pad} is no pad cell of the DEF")
port_rows = {}
for row in table:
    if row.get("kind") == "signal":
        port_rows[row["net"]] = port_rows.get(row["net"], 0) + 1
for port in sorted(signal_ports):
    if port_rows.get(port, 0) != 1:
        faults.append(f"port {port} is on {port_rows.get(port, 0)} pads")
for port in port_rows:
    if port not in signal_ports:
        faults.append(f"{port} is no signal port of the DEF")
for row in table:
    want = expected.get(row.get("pad"))
    try:
        bx, by = float(row["bond_x_um"]), float(row["bond_y_um"])
    except (KeyError, TypeError, ValueError):
        faults.append(f"{row.get('pad')}: unreadable bond pad centre")
        continue
    if not (die_um[0] < bx < die_um[2] and die_um[1] < by < die_um[3]):
        faults.append(f"{row['pad']}: bond pad centre ({bx}, {by}) outside the die")
    if want is None:
        continue
    for field in FIELDS:
        if field.endswith("_um"):
            if abs(float(row[field]) - float(want[field])) > TOLERANCE_UM:
                faults.append(f"{row['pad']}: {field} {row[field]}, the DEF gives {want[field]}")
        elif row.get(field) != want[field]:
            faults.append(f"{row['pad']}: {field} {row.get(field)}, the DEF gives {want[field]}")

counts = {}
for row in table:
    counts[(row.get("edge"), row.get("kind"))] = counts.get((row.get("edge"), row.get("kind")), 0) + 1
for edge in ("south", "west", "north", "east"):
    print(f"pad_table: {edge}: {counts.get((edge, 'signal'), 0)} signal, {counts.get((edge, 'supply'), 0)} supply pads")
for fault in faults[:20]:
    print(f"pad_table: {fault}")
if faults:
    print(f"pad_table: FAIL, {len(faults)} faults")
    sys.exit(1)
print(f"pad_table: PASS, {len(table)} pads, {len(signal_ports)} signal ports each on one pad, all inside the die")
