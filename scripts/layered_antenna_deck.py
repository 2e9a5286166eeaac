"""Layered copy of the kit's antenna deck"""

import argparse
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("deck", help="the kit's antenna.drc")
parser.add_argument("out")
args = parser.parse_args()

text = open(args.deck).read()
deck_dir = os.path.dirname(os.path.abspath(args.deck))

# Each edit must match exactly once, so that a changed deck stops here
# instead of running unchanged
edits = [
    # Read the rule values beside the kit's deck, not beside the copy
    ("script_dir = File.expand_path(File.dirname(__FILE__))",
     f"script_dir = '{deck_dir}'"),
    # Judge each layer's ratio with the diodes that are joined up to it
    ("{ var => eval(layer.to_s) },",
     "{ \"d\" => diode, var => eval(layer.to_s) },"),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
    # Drop the net-wide diode flag, which let a diode joined only on a
    # higher metal raise the limit of the lower layers too
    ("\"put('has_diode', area(d) > 0.16 ? 1 : 0)\"",
     "\"put('has_diode', 0)\""),
]
for old, new in edits:
    count = text.count(old)
    if count != 1:
        sys.exit(f"layered_antenna_deck: expected one '{old}' in {args.deck}, found {count}")
    text = text.replace(old, new)

with open(args.out, "w") as handle:
    handle.write(text)
print(f"layered_antenna_deck: wrote {args.out}")
