#!/usr/bin/env python3
"""Hold rebuilt 1.0 files to the checksums of the release record"""

import hashlib
import re
import sys

# Words: the record, then RECORDED=FILE for each file, where RECORDED is
# the path that the record names and FILE the one to check
record_path = sys.argv[1]
record = open(record_path).read()

failed = 0
for pair in sys.argv[2:]:
    recorded, _, path = pair.partition("=")
    match = re.search(r"``" + re.escape(recorded) + r"``.*?\n\s*- ``([0-9a-f]{64})``", record)
    if not match:
        print(f"check_base: FAIL, {record_path} gives no SHA-256 for {recorded}")
        failed += 1
        continue
    digest = hashlib.sha256(open(path or recorded, "rb").read()).hexdigest()
    if digest != match.group(1):
        print(f"check_base: FAIL, {path or recorded} has SHA-256 {digest}, the release record {match.group(1)}")
        failed += 1
    else:
        print(f"check_base: {path or recorded} matches the release record ({digest[:12]})")
if len(sys.argv) < 3:
    print("check_base: FAIL, no file to check")
    failed += 1
sys.exit(1 if failed else 0)
