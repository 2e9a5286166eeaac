#!/usr/bin/env python3
"""Timing view against the flat routed chip"""

import argparse
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--corner", required=True)
parser.add_argument("--lib", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--work", required=True)
# Hold the PCI pairs to 50 ps, under 1% of the PCI pin budgets and above the
# view's interpolation between its load and slew points. The SDRAM pairs are
# printed only, since the view carries sd_clk, which the chip generates on
# its own pin, as a plain arc and comes out up to 0.17 ns tighter.
parser.add_argument("--tolerance", type=float, default=0.05)
parser.add_argument("--held", default="pci_", help="prefix of the pairs held to the tolerance")
args = parser.parse_args()
os.makedirs(args.work, exist_ok=True)

# Wrap the view in a top with the chip's own ports, taken from the netlist
text = open(args.netlist).read()
header = re.search(r"^module zillah_chip\s*\((.*?)\);", text, re.S | re.M)
if not header:
    sys.exit(f"check_liberty: FAIL, no zillah_chip module in {args.netlist}")
ports = [port.strip() for port in header.group(1).split(",")]
declarations = re.findall(r"^\s*(?:input|output|inout)\b[^;]*;", text[header.end():text.index("endmodule")], re.M)
wrapper = os.path.join(args.work, "board.v")
with open(wrapper, "w") as handle:
    handle.write(f"module zillah_board ({', '.join(ports)});\n")
    for line in declarations:
        handle.write(f"  {line.strip()}\n")
    connections = ",\n    ".join(f".{port}({port})" for port in ports)
    handle.write(f"  zillah_chip u_chip (\n    {connections});\nendmodule\n")
print(f"check_liberty: {args.corner}: board wrapper with {len(ports)} ports")


# Time the same pairs both ways
def run(kind, netlist):
    environment = dict(os.environ, PATHS_KIND=kind, PATHS_CORNER=args.corner, PATHS_LIB=args.lib,
                       PATHS_NETLIST=netlist, PATHS_SPEF=args.spef, PATHS_SDC=args.sdc)
    log = os.path.join(args.work, f"{kind}.log")
    with open(log, "w") as handle:
        status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "scripts/port_paths.tcl"],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    text = open(log).read()
    if status != 0 or re.search(r"^Error", text, re.M):
        sys.exit(f"check_liberty: FAIL, the {kind} run stopped (status {status}), see {log}")
    slacks = {}
    for name, delay, value in re.findall(r"^port_paths: (\S+) (max|min) (?:slack (\S+)|none)", text, re.M):
        slacks[(name, delay)] = float(value) if value else None
    if not slacks:
        sys.exit(f"check_liberty: FAIL, the {kind} run reported no path, see {log}")
    return slacks


flat = run("flat", args.netlist)
model = run("model", wrapper)

faults = 0
worst = 0.0
for key in flat:
    name, delay = key
    here, there = flat[key], model.get(key)
    if here is None and there is None:
        print(f"check_liberty: {args.corner} {name} {delay}: no path either way")
        continue
    if here is None or there is None:
        print(f"check_liberty: {args.corner} {name} {delay}: flat {here}, view {there}, MISMATCH")
        faults += 1
        continue
    difference = there - here
    if not name.startswith(args.held):
        print(f"check_liberty: {args.corner} {name} {delay}: slack flat {here:.3f} ns, view {there:.3f} ns, "
              f"difference {difference:+.3f} ns, reported only")
        continue
    worst = max(worst, abs(difference))
    verdict = "ok" if abs(difference) <= args.tolerance else "MISMATCH"
    faults += verdict != "ok"
    print(f"check_liberty: {args.corner} {name} {delay}: slack flat {here:.3f} ns, view {there:.3f} ns, "
          f"difference {difference:+.3f} ns, {verdict}")
compared = sum(1 for key in flat if flat[key] is not None and key[0].startswith(args.held))
if compared == 0:
    faults += 1
    print("check_liberty: no path was timed")
if faults:
    print(f"check_liberty: FAIL, {args.corner}: {faults} of {compared} paths differ by more than {args.tolerance} ns")
    sys.exit(1)
print(f"check_liberty: PASS, {args.corner}: {compared} paths within {args.tolerance} ns (worst {worst:.3f} ns)")
