#!/usr/bin/env python3
"""Hand-off netlist against the one that equivalence proved"""

import argparse
import hashlib
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--run", required=True, help="the sign-off run's folder")
parser.add_argument("--def", dest="def_file", required=True)
args = parser.parse_args()


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


faults = []

# Find the routed netlist that the equivalence check read
command_path = os.path.join(args.run, "netlist", "final.log.cmd")
command = open(command_path).read()
match = re.search(r'read_verilog\s+"?([^";\s]+)', command)
if not match:
    sys.exit(f"check_netlist: FAIL, no read_verilog in {command_path}")
proved = match.group(1)
print(f"check_netlist: equivalence read {proved}")

# Take the verdicts and the layout that the run judged
report = json.load(open(os.path.join(args.run, "report.json")))
for check in ("equiv", "rtl"):
    status = report["checks"].get(check, {}).get("status")
    print(f"check_netlist: sign-off check {check}: {status}")
    if status != "pass":
        faults.append(f"check {check} is {status}")
judged = report["inputs"].get(args.def_file)
if judged != digest(args.def_file):
    faults.append(f"{args.def_file} is not the layout that the run judged ({judged})")
else:
    print(f"check_netlist: {args.def_file} is the layout that the run judged")

# Compare the hand-off copy with the proved file
proved_digest = digest(proved)
handed = digest(args.netlist)
print(f"check_netlist: proved {proved_digest}")
print(f"check_netlist: handed {handed}")
if handed != proved_digest:
    faults.append(f"{args.netlist} differs from {proved}")

for fault in faults:
    print(f"check_netlist: {fault}")
if faults:
    print(f"check_netlist: FAIL, {len(faults)} faults")
    sys.exit(1)
print("check_netlist: PASS, the hand-off netlist is the one that equivalence proved")
