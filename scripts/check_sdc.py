#!/usr/bin/env python3
"""Hand-off constraints of one speed grade on the routed netlist"""

import argparse
import collections
import glob
import hashlib
import json
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--sdc-dir", required=True, help="the hand-off copy of the constraints")
parser.add_argument("--grade", required=True, help="the folder of the grade's entry files under --sdc-dir")
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--run", required=True, help="the grade's sign-off run folder")
parser.add_argument("--work", required=True)
args = parser.parse_args()
os.makedirs(args.work, exist_ok=True)

report = json.load(open(os.path.join(args.run, "report.json")))
faults = []

# At 6.667 ns the timer finds no common period of core_clk and pci_clk. The
# constraints bound every path between them by set_max_delay
# -ignore_clock_latency both ways, with hold false paths, so no common period
# is needed. The warning is accepted for that pair alone, and only where the
# constraints as read hold those four exceptions.
no_common_period = re.compile(r"(?:Warning 1010:|\[WARNING STA-1010\]) "
                              r"No common period was found between clocks (\S+) and (\S+)\.$")
crossing = ("core_clk", "pci_clk")
complaint = re.compile(r"(Warning|Error|\[WARNING|\[ERROR)\b")
accepted = collections.Counter()


# Read a written SDC as a multiset of its commands, each on one line
def commands(path):
    text = re.sub(r"\\\n\s*", " ", open(path).read())
    lines = (line.strip() for line in text.splitlines())
    return collections.Counter(line for line in lines if line and not line.startswith("#"))


# Find whether the constraints bound a crossing both ways, with no hold relation
def bounded(written, first, second):
    found = 0
    for start, end in ((first, second), (second, first)):
        clocks = rf"-from \[get_clocks \{{{re.escape(start)}\}}\] -to \[get_clocks \{{{re.escape(end)}\}}\]"
        found += any(re.fullmatch(rf"set_max_delay -ignore_clock_latency {clocks} \S+", line) for line in written)
        found += any(re.fullmatch(rf"set_false_path -hold {clocks}", line) for line in written)
    return found == 4


for mode in args.modes:
    shared = os.path.join(args.sdc_dir, f"zillah_chip.{mode}.sdc")
    entry = os.path.join(args.sdc_dir, args.grade, f"zillah_chip.{mode}.sdc")

    # Compare the shared mode file with the one that the run judged
    with open(shared, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    judged = report["inputs"].get(f"constraints/zillah_chip.{mode}.sdc")
    if digest != judged:
        faults.append(f"{mode}: {shared} is not the file that the run judged")

    # Read the entry file on the netlist with CORE_PERIOD taken out of the
    # environment, so that the period is the one that the entry file sets.
    # Then time every path group and the crossing both ways, so that the
    # timer's warnings on them appear too, and write the constraints as read,
    # in sign-off's units and with propagated clocks, as sign-off writes them.
    written = os.path.join(args.work, f"{mode}.sdc")
    script = os.path.join(args.work, f"{mode}.tcl")
    with open(script, "w") as handle:
        handle.write("source flow/setup.tcl\n"
                     "foreach lib $corner_libs(slow) { read_liberty $lib }\n"
                     f"read_verilog {args.netlist}\nlink_design zillah_chip\n"
                     "puts \"check_sdc: reading the constraints\"\n"
                     f"read_sdc {entry}\n"
                     "puts \"check_sdc: CORE_PERIOD [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : {unset}}]\"\n"
                     "puts \"check_sdc: [llength [all_clocks]] clocks: [lmap clock [all_clocks] {get_full_name $clock}]\"\n"
                     "report_worst_slack -max\nreport_worst_slack -min\n"
                     f"foreach {{launch capture}} {{{' '.join(crossing + crossing[::-1])}}} "
                     "{ report_checks -from [get_clocks $launch] -to [get_clocks $capture] -format end }\n"
                     "set_cmd_units -time ns -capacitance fF -resistance kohm\n"
                     "foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }\n"
                     f"write_sdc -no_timestamp -digits 6 {written}\n"
                     "puts \"check_sdc: written\"\n")
    if os.path.exists(written):
        os.remove(written)
    environment = {name: value for name, value in os.environ.items() if name != "CORE_PERIOD"}
    log = os.path.join(args.work, f"{mode}.log")
    with open(log, "w") as handle:
        status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], env=environment,
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    text = open(log).read()
    after = text.split("check_sdc: reading the constraints", 1)
    clocks = re.search(r"^check_sdc: (\d+) clocks: (.*)$", text, re.M)
    period = re.search(r"^check_sdc: CORE_PERIOD (.*)$", text, re.M)
    if status != 0 or len(after) != 2 or not clocks or not period or not re.search(r"^check_sdc: written$", text, re.M) \
            or not os.path.isfile(written):
        faults.append(f"{mode}: the timer stopped (status {status}), see {log}")
        continue
    mine = commands(written)

    # Sort the warnings, which must all be the accepted one
    complaints = []
    for line in after[1].splitlines():
        if not complaint.match(line):
            continue
        pair = no_common_period.match(line)
        if pair and sorted(pair.groups()) == sorted(crossing):
            if bounded(mine, *crossing):
                accepted[mode] += 1
                continue
            unbounded = (f"{mode}: {' and '.join(crossing)} have no common period, and their crossing "
                         "is not bounded both ways with hold false paths")
            if unbounded not in faults:
                faults.append(unbounded)
        complaints.append(line)
    for line in complaints[:5]:
        faults.append(f"{mode}: {line}")

    # Compare the constraints as read with the run's record of them at each corner
    records = sorted(glob.glob(os.path.join(args.run, "timing", mode, "*", "effective.sdc")))
    if not records:
        faults.append(f"{mode}: the run has no record of the constraints as read (timing/{mode}/*/effective.sdc)")
    differing = {}
    for record in records:
        theirs = commands(record)
        if mine != theirs:
            differing[os.path.basename(os.path.dirname(record))] = theirs
    if differing:
        theirs = next(iter(differing.values()))
        here = sorted((mine - theirs).elements())
        there = sorted((theirs - mine).elements())
        faults.append(f"{mode}: the constraints as read differ from the run's at {', '.join(differing)} "
                      f"({len(here)} commands here only and {len(there)} in the run only at the first)")
        faults += [f"{mode}: here only: {line}" for line in here[:3]]
        faults += [f"{mode}: run only: {line}" for line in there[:3]]
    matched = len(records) - len(differing)
    print(f"check_sdc: {args.grade} {mode}: {clocks.group(1)} clocks ({clocks.group(2)}), "
          f"CORE_PERIOD {period.group(1)}, {len(complaints)} warnings, "
          f"{'same' if digest == judged else 'not the same'} mode file as the run judged, "
          f"{matched} of {len(records)} corners of the run read the same constraints")

# The run records the checksums of the mode files alone
print("check_sdc: note: sign-off records no checksum of zillah_chip.common.sdc or of the entry files, "
      "so these are judged by the constraints that they give")
if accepted:
    print(f"check_sdc: accepted {sum(accepted.values())} STA-1010 warnings between core_clk and pci_clk "
          f"({', '.join(f'{mode} {count}' for mode, count in accepted.items())}), since that crossing is "
          "bounded by set_max_delay -ignore_clock_latency both ways with hold false paths and needs no common period")
for fault in faults:
    print(f"check_sdc: {fault}")
if faults:
    print(f"check_sdc: FAIL, {args.grade}: {len(faults)} faults")
    sys.exit(1)
print(f"check_sdc: PASS, {args.grade}: {len(args.modes)} modes read on {args.netlist} without another warning, "
      "and as the run read them")
