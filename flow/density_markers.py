"""Count the markers of the density run and fail on any."""

import glob
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

folder = sys.argv[1]
reports = glob.glob(f"{folder}/*.lyrdb")
if not reports:
    sys.exit(f"density: no report in {folder}")

counts = Counter()
for report in reports:
    print(f"density: reading {report}")
    root = ElementTree.parse(report).getroot()
    for item in root.iter("item"):
        counts[item.findtext("category", "").strip("'")] += 1

for rule, count in sorted(counts.items()):
    print(f"density: {rule} {count} markers")
total = sum(counts.values())
print(f"density: {total} markers")
sys.exit(1 if total else 0)
