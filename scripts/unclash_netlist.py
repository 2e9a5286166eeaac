#!/usr/bin/env python3
"""Rename each net that shares its name with an instance, which the
simulator cannot compile, by adding _net to the net's name."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
wires = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\S+);", text, re.M))
instances = set(re.findall(r"^\s*\w+\s+(\S+)\s*\(", text, re.M))
clashes = wires & instances
for name in clashes:
    quoted = re.escape(name)
    text = re.sub(r"(\bwire\s+)" + quoted + ";", r"\g<1>" + name + "_net;", text)
    text = re.sub(r"\(\s*" + quoted + r"\s*\)", "(" + name + "_net)", text)
open(target, "w").write(text)
print(f"unclash_netlist: {len(clashes)} nets renamed")
