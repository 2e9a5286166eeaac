#!/usr/bin/env python3
"""Make follows content, not dates: a file whose content is unchanged since
the last build gets back the date it had then, so that touching or checking
out a file redoes no stage."""

import hashlib
import json
import os
import subprocess
import sys

record_path = sys.argv[1]
extra = sys.argv[2:]

try:
    files = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout.split()
except (OSError, subprocess.CalledProcessError):
    files = []
files += [path for path in extra if os.path.isfile(path)]

try:
    record = json.load(open(record_path))
except (OSError, ValueError):
    record = {}

held = 0
for path in files:
    if not os.path.isfile(path):
        continue
    digest = hashlib.sha256(open(path, "rb").read()).hexdigest()
    mtime = os.stat(path).st_mtime
    known = record.get(path)
    if known and known[0] == digest:
        if known[1] != mtime:
            os.utime(path, (known[1], known[1]))
            held += 1
    else:
        record[path] = [digest, mtime]

os.makedirs(os.path.dirname(record_path) or ".", exist_ok=True)
with open(record_path + ".new", "w") as handle:
    json.dump(record, handle)
os.replace(record_path + ".new", record_path)
print(held)
