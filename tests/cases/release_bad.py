"""Spoiled rebuilds of a release for the record check"""

import argparse
import hashlib
import os
import re

parser = argparse.ArgumentParser()
parser.add_argument("case", choices=["standin", "netlist_changed", "digest_wrong", "def_missing", "digest_short"])
parser.add_argument("record", help="release record whose table names the netlist and the DEF")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Write small stand-ins for the netlist and the routed DEF
netlist = "build/synth/zillah_chip.v"
layout = "build/pnr/zillah_chip.def"
standins = {
    netlist: "module zillah_chip ();\nendmodule\n",
    layout: "VERSION 5.8 ;\nDESIGN zillah_chip ;\nEND DESIGN\n",
}
for path, text in standins.items():
    os.makedirs(os.path.join(args.out, os.path.dirname(path)), exist_ok=True)
    with open(os.path.join(args.out, path), "w") as handle:
        handle.write(text)

# Copy the record with the stand-ins' digests in place of the release's
record = open(args.record).read()
for path, text in standins.items():
    row = re.compile(r"(``" + re.escape(path) + r"``.*\n\s*- ``)[0-9a-f]{64}(``)")
    if not row.search(record):
        raise SystemExit(f"release_bad: {args.record} gives no SHA-256 for {path}")
    digest = hashlib.sha256(text.encode()).hexdigest()
    record = row.sub(lambda match: match.group(1) + digest + match.group(2), record)
    if args.case == "digest_wrong" and path == layout:
        record = record.replace(digest, digest[::-1])
    if args.case == "digest_short" and path == layout:
        record = record.replace(digest, digest[:-1])
with open(os.path.join(args.out, "release.rst"), "w") as handle:
    handle.write(record)

# Spoil the rebuilt files
if args.case == "netlist_changed":
    with open(os.path.join(args.out, netlist), "a") as handle:
        handle.write("// changed\n")
elif args.case == "def_missing":
    os.remove(os.path.join(args.out, layout))
descriptions = {
    "standin": "the stand-ins as recorded",
    "netlist_changed": "a line added to the netlist",
    "digest_wrong": "the DEF digest reversed in the record",
    "def_missing": "no DEF",
    "digest_short": "the DEF digest one digit short in the record",
}
print(f"release_bad: wrote {args.out}, {descriptions[args.case]}")
