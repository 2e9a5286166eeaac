"""Antenna check on the layered deck's report"""

import argparse
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser()
parser.add_argument("report", help="the deck's .lyrdb")
parser.add_argument("log", help="the deck's log")
args = parser.parse_args()

# Check that the deck ran to its last rule
log = open(args.log).read()
if "Executing rule Ant.i" not in log:
    sys.exit(f"check_antenna: FAIL, {args.log} does not reach the last rule (Ant.i)")

# Read the report's categories and items
root = ElementTree.parse(args.report).getroot()
rules = root.find("categories")
items = root.find("items")
categories = [] if rules is None else [element.findtext("name") for element in rules.iter("category")]
if not categories or items is None:
    sys.exit(f"check_antenna: FAIL, {args.report} has no categories or no item list")
print(f"check_antenna: {len(categories)} rules in {args.report}")

# Collect each gate over a limit with its worst ratio
counts = collections.Counter()
gates = {}
for item in items:
    category = item.findtext("category").strip("'")
    counts[category] += 1
    values = [value.text or "" for value in item.iter("value")]
    shape = next((value for value in values if value.startswith("polygon")), "unknown place")
    ratio = max((float(match) for value in values
                 for match in re.findall(r"float: ([0-9.eE+-]+)", value)), default=0.0)
    gates[shape] = max(gates.get(shape, 0.0), ratio)

for category, count in sorted(counts.items()):
    print(f"check_antenna: {category}: {count}")
for shape, ratio in sorted(gates.items(), key=lambda entry: -entry[1])[:20]:
    print(f"check_antenna: gate {shape} ratio {ratio:g}")

if gates:
    print(f"check_antenna: FAIL, {len(gates)} gates over their antenna ratio")
    sys.exit(1)
print("check_antenna: PASS, no gate over its antenna ratio")
