"""Spoiled copies of hand-off items for their read-back checks"""

import argparse
import csv
import os
import re
import shutil

parser = argparse.ArgumentParser()
parser.add_argument("case", choices=["pads_dropped", "pads_moved", "spef_missing_net", "netlist_edited", "sdc_unknown_port"])
parser.add_argument("source")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Drop the row of pci_ad[5], or move its bond pad one pitch along the edge
if args.case.startswith("pads_"):
    with open(args.source, newline="") as handle:
        reader = csv.DictReader(handle)
        fields = reader.fieldnames
        rows = list(reader)
    spoiled = [row for row in rows if row["net"] == "pci_ad[5]"]
    if len(spoiled) != 1:
        raise SystemExit(f"handoff_bad: {args.source} has {len(spoiled)} rows for pci_ad[5]")
    if args.case == "pads_dropped":
        rows.remove(spoiled[0])
    else:
        spoiled[0]["bond_x_um"] = f"{float(spoiled[0]['bond_x_um']) + 82.0:.3f}"
    with open(args.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fields)
        writer.writeheader()
        writer.writerows(rows)
    print(f"handoff_bad: wrote {args.out}, pci_ad[5] {'dropped' if args.case == 'pads_dropped' else 'moved 82 um'}")

# Remove the parasitics of the first net that has two loads or more
elif args.case == "spef_missing_net":
    text = open(args.source).read()
    names = dict(re.findall(r"^\*(\d+) (\S+)$", text[:text.find("*D_NET")], re.M))
    for block in re.finditer(r"^\*D_NET \*(\d+) .*?^\*END\n", text, re.S | re.M):
        connections = re.search(r"\*CONN\n(.*?)\n\*(CAP|RES|END)", block.group(0), re.S)
        if connections and len(re.findall(r"^\*I \S+ I\b", connections.group(1), re.M)) >= 2:
            with open(args.out, "w") as handle:
                handle.write(text[:block.start()] + text[block.end():])
            print(f"handoff_bad: wrote {args.out} without the parasitics of {names.get(block.group(1))}")
            break
    else:
        raise SystemExit(f"handoff_bad: no net with two loads in {args.source}")

# Copy the constraints and give the functional mode a budget on a port that the chip lacks
elif args.case == "sdc_unknown_port":
    os.makedirs(args.out, exist_ok=True)
    for name in os.listdir(args.source):
        shutil.copy(os.path.join(args.source, name), args.out)
    with open(os.path.join(args.out, "zillah_chip.func.sdc"), "a") as handle:
        handle.write("set_input_delay 1.0 -clock pci_clk [get_ports pci_lock_n]\n")
    print(f"handoff_bad: wrote {args.out}, with a budget on pci_lock_n in the functional mode")

# Swap the inputs of the first NAND whose inputs differ
else:
    text = open(args.source).read()
    for match in re.finditer(r"(sg13g2_nand2_1 \S+ \(\.Y\([^()]+\),\s+\.A\()([^()]+)(\),\s+\.B\()([^()]+)\)", text):
        if match.group(2) != match.group(4):
            break
    else:
        raise SystemExit(f"handoff_bad: no NAND with two input nets in {args.source}")
    with open(args.out, "w") as handle:
        handle.write(text[:match.start()] + match.group(1) + match.group(4) + match.group(3) + match.group(2) + ")"
                     + text[match.end():])
    print(f"handoff_bad: wrote {args.out} with the inputs of one NAND swapped")
