#!/usr/bin/env python3
"""Hand-off constraints on the routed netlist"""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--sdc-dir", required=True, help="the hand-off copy of the constraints")
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--run", required=True, help="the sign-off run's folder")
parser.add_argument("--work", required=True)
args = parser.parse_args()
os.makedirs(args.work, exist_ok=True)

report = json.load(open(os.path.join(args.run, "report.json")))
faults = []

for mode in args.modes:
    sdc = os.path.join(args.sdc_dir, f"zillah_chip.{mode}.sdc")

    # Compare the mode file with the one that sign-off judged
    with open(sdc, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    judged = report["inputs"].get(f"constraints/zillah_chip.{mode}.sdc")
    if digest != judged:
        faults.append(f"{mode}: {sdc} is not the file that the run judged")

    # Read it on the netlist in the timer, which must take every line without a warning
    script = os.path.join(args.work, f"{mode}.tcl")
    with open(script, "w") as handle:
        handle.write("source flow/setup.tcl\n"
                     "foreach lib $corner_libs(slow) { read_liberty $lib }\n"
                     f"read_verilog {args.netlist}\nlink_design zillah_chip\n"
                     "puts \"check_sdc: reading the constraints\"\n"
                     f"read_sdc {sdc}\n"
                     "puts \"check_sdc: [llength [all_clocks]] clocks: [lmap clock [all_clocks] {get_full_name $clock}]\"\n")
    log = os.path.join(args.work, f"{mode}.log")
    with open(log, "w") as handle:
        status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script],
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    text = open(log).read()
    after = text.split("check_sdc: reading the constraints", 1)
    clocks = re.search(r"^check_sdc: (\d+) clocks: (.*)$", text, re.M)
    if status != 0 or len(after) != 2 or not clocks:
        faults.append(f"{mode}: the timer stopped (status {status}), see {log}")
        continue
    complaints = [line for line in after[1].splitlines() if re.match(r"(Warning|Error)", line)]
    for line in complaints[:5]:
        faults.append(f"{mode}: {line}")
    print(f"check_sdc: {mode}: {clocks.group(1)} clocks ({clocks.group(2)}), {len(complaints)} warnings, "
          f"{'same' if digest == judged else 'not the same'} as the run judged")

# The common file is sourced by every mode, and the run records only the mode files
print("check_sdc: note: sign-off records the mode files alone, so zillah_chip.common.sdc is read but not compared")
for fault in faults:
    print(f"check_sdc: {fault}")
if faults:
    print(f"check_sdc: FAIL, {len(faults)} faults")
    sys.exit(1)
print(f"check_sdc: PASS, {len(args.modes)} modes read on {args.netlist} without a warning")
