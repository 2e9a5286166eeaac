"""Spoiled copies of hand-off items for their read-back checks"""

import argparse
import csv
import os
import re
import shutil

parser = argparse.ArgumentParser()
parser.add_argument("case", choices=["pads_dropped", "pads_moved", "spef_missing_net", "spef_changed", "netlist_edited",
                                     "sdc_unknown_port", "sdc_wrong_period", "sdc_crossing_warning", "sdc_other_warning",
                                     "sdc_unbounded_crossing"])
parser.add_argument("source")
parser.add_argument("--out", required=True)
parser.add_argument("--grade", default="150", help="the grade whose entry file an sdc case spoils")
args = parser.parse_args()

# The timer's warning on a crossing without a common period, as sta prints it.
# The timer gives it only where the crossing is timed without its bound, so
# the cases that need it with the bound in place print it themselves.
NO_COMMON_PERIOD = "Warning 1010: No common period was found between clocks core_clk and pci_clk."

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

# Change one capacitance of the first net that has one
elif args.case == "spef_changed":
    text = open(args.source).read()
    match = re.search(r"^(\*CAP\n1 \S+ )(\S+)$", text, re.M)
    if not match:
        raise SystemExit(f"handoff_bad: no capacitance in {args.source}")
    with open(args.out, "w") as handle:
        handle.write(text[:match.start(2)] + f"{float(match.group(2)) * 2:g}" + text[match.end(2):])
    print(f"handoff_bad: wrote {args.out} with the capacitance {match.group(1).split()[-1]} doubled")

# Copy the constraints and give the functional mode a budget on a port that the chip lacks
elif args.case == "sdc_unknown_port":
    shutil.copytree(args.source, args.out, dirs_exist_ok=True)
    with open(os.path.join(args.out, "zillah_chip.func.sdc"), "a") as handle:
        handle.write("set_input_delay 1.0 -clock pci_clk [get_ports pci_lock_n]\n")
    print(f"handoff_bad: wrote {args.out}, with a budget on pci_lock_n in the functional mode")

# Copy the constraints and spoil the functional entry file of one grade
elif args.case.startswith("sdc_"):
    shutil.copytree(args.source, args.out, dirs_exist_ok=True)
    entry = os.path.join(args.out, args.grade, "zillah_chip.func.sdc")
    text = open(entry).read()
    if args.case == "sdc_wrong_period":
        match = re.search(r"^set ::env\(CORE_PERIOD\) (\S+)$", text, re.M)
        if not match:
            raise SystemExit(f"handoff_bad: {entry} sets no CORE_PERIOD")
        wrong = "7.5" if match.group(1) != "7.5" else "6.667"
        text = text[:match.start(1)] + wrong + text[match.end(1):]
        change = f"the core period {wrong} ns in place of {match.group(1)} ns"
    elif args.case == "sdc_crossing_warning":
        text += f"puts {{{NO_COMMON_PERIOD}}}\n"
        change = "the crossing's warning printed after the constraints"
    elif args.case == "sdc_other_warning":
        text += f"puts {{{NO_COMMON_PERIOD}}}\nset_input_delay 1.0 -clock pci_clk [get_ports pci_lock_n]\n"
        change = "the crossing's warning printed and a budget on pci_lock_n"
    else:
        text += "unset_path_exceptions -from [get_clocks core_clk] -to [get_clocks pci_clk]\n"
        change = "the bound from core_clk to pci_clk taken out"
    with open(entry, "w") as handle:
        handle.write(text)
    print(f"handoff_bad: wrote {args.out}, with {change} in the functional mode of the {args.grade} MHz grade")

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
