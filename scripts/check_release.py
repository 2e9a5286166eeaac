#!/usr/bin/env python3
"""Rebuilt files against a release record"""

import argparse
import hashlib
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("record", help="release record, such as runs/release_1.0.rst")
parser.add_argument("root", help="folder that the record's paths start from")
args = parser.parse_args()


def fail(message):
    print(f"check_release: FAIL, {message}")
    sys.exit(1)


# Cut out the section "Inputs and layout"
try:
    lines = open(args.record).read().splitlines()
except OSError as error:
    fail(f"cannot read {args.record}: {error.strerror}")
heading = "Inputs and layout"
start = lines.index(heading) + 2 if heading in lines else 0
if not start or start > len(lines) or not re.fullmatch(r"-{3,}", lines[start - 1]):
    fail(f"{args.record} has no section '{heading}'")
section = []
for number in range(start, len(lines)):
    if number + 1 < len(lines) and lines[number].strip() and re.fullmatch(r"([-=~^])\1{2,}", lines[number + 1]):
        break
    section.append(lines[number])

# Gather the table's rows, a cell a list item
rows = []
in_table = False
for line in section:
    if line.startswith(".. list-table::"):
        if in_table:
            break
        in_table = True
    elif not in_table or not line.strip() or line.strip().startswith(":"):
        continue
    elif re.match(r"\s+\* - ", line):
        rows.append([line.split("* - ", 1)[1].strip()])
    elif re.match(r"\s+- ", line) and rows:
        rows[-1].append(line.split("- ", 1)[1].strip())
    elif line.startswith(" ") and rows:
        rows[-1][-1] += " " + line.strip()
    else:
        break
if not in_table or len(rows) < 2:
    fail(f"{args.record} has no table of files under '{heading}'")

# Read a path and a digest from every row after the header
entries = []
for row in rows[1:]:
    path = re.search(r"``([^`]+)``", row[0])
    digest = re.fullmatch(r"``([0-9a-f]{64})``", row[1]) if len(row) == 2 else None
    if not path or not digest:
        fail(f"cannot read a path and a SHA-256 from the row '{' | '.join(row)}' of {args.record}")
    entries.append((row[0].split(" (")[0], path.group(1), digest.group(1)))
print(f"check_release: {len(entries)} files in {args.record}, under {args.root}")

# Hash each file and compare
failed = 0
for name, path, expected in entries:
    full_path = os.path.join(args.root, path)
    print(f"check_release: {name}, {path}")
    print(f"  expected {expected}")
    if not os.path.isfile(full_path):
        print("  found    no file")
        failed += 1
        continue
    digest = hashlib.sha256()
    with open(full_path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    found = digest.hexdigest()
    print(f"  found    {found}{'' if found == expected else '  MISMATCH'}")
    failed += found != expected

if failed:
    fail(f"{failed} of {len(entries)} files differ from {args.record} or are missing")
print(f"check_release: PASS, {len(entries)} of {len(entries)} files match {args.record}")
