"""Bad one-row DEFs for the spare-cell and decap checks"""

import argparse
import csv

# Each case: die size, row sites, components (name, master, x), nets
CASES = {
    # One spare group near the west end of a row, a cell 400 um from it,
    # and the group's inverter input left open
    "spares_bad": ((600000, 600000), 1250, [
        ("spare_000_tie", "sg13g2_tielo", 10000),
        ("spare_000_nand2_1_0", "sg13g2_nand2_1", 12000),
        ("spare_000_inv_1_1", "sg13g2_inv_1", 16000),
        ("near_cell", "sg13g2_inv_1", 60000),
        ("far_cell", "sg13g2_inv_1", 410000),
    ], [
        ("spare_000_tie", "( spare_000_tie L_LO ) ( spare_000_nand2_1_0 A ) ( spare_000_nand2_1_0 B )"),
        ("far_net", "( near_cell Y ) ( far_cell A )"),
    ]),
    # A spare group after an ECO: two spares moved from their tie nets onto
    # functional nets, each with its output on a functional net
    "spares_used": ((200000, 20000), 400, [
        ("spare_000_tie_a", "sg13g2_tielo", 10080),
        ("spare_000_tie_b", "sg13g2_tielo", 12000),
        ("spare_000_nand2_1_0", "sg13g2_nand2_1", 13920),
        ("spare_000_nand2_1_1", "sg13g2_nand2_1", 15840),
        ("spare_000_inv_1_2", "sg13g2_inv_1", 17760),
        ("driver_cell", "sg13g2_inv_1", 40320),
        ("load_cell", "sg13g2_inv_1", 60000),
    ], [
        ("spare_000_tie_a_net", "( spare_000_tie_a L_LO ) ( spare_000_nand2_1_0 A )"),
        ("spare_000_tie_b_net", "( spare_000_tie_b L_LO ) ( spare_000_nand2_1_0 B )"),
        ("request_net", "( driver_cell Y ) ( spare_000_nand2_1_1 A ) ( spare_000_nand2_1_1 B )"),
        ("request_inverted", "( spare_000_nand2_1_1 Y ) ( spare_000_inv_1_2 A )"),
        ("request_buffered", "( spare_000_inv_1_2 Y ) ( load_cell A )"),
    ]),
    # Plain fill left in a row gap where a decap cell would fit
    "decap_bad": ((100000, 20000), 100, [
        ("cell_a", "sg13g2_inv_1", 0),
        ("fill_a", "sg13g2_fill_8", 1440),
        ("fill_b", "sg13g2_fill_8", 5280),
        ("cell_b", "sg13g2_decap_8", 9120),
    ], []),
}

# Used-spare lists for the ECO case: one that leaves the inverter out, and
# one that names both used spares
USED_HEADER = ["cell", "master", "group", "x_um", "y_um", "function", "distance_um"]
USED_LISTS = {
    "spares_used_unlisted": [
        ["spare_000_nand2_1_1", "sg13g2_nand2_1", "spare_000", "15.84", "0.00", "request inverted, first stage", "24.5"],
    ],
    "spares_used_listed": [
        ["spare_000_nand2_1_1", "sg13g2_nand2_1", "spare_000", "15.84", "0.00", "request inverted, first stage", "24.5"],
        ["spare_000_inv_1_2", "sg13g2_inv_1", "spare_000", "17.76", "0.00", "request buffered, second stage", "42.2"],
    ],
}
CASES["spares_used_unlisted"] = CASES["spares_used_listed"] = CASES.pop("spares_used")

parser = argparse.ArgumentParser()
parser.add_argument("case", choices=sorted(CASES))
parser.add_argument("--out", required=True)
parser.add_argument("--used", help="file for the used-spare list of an ECO case")
args = parser.parse_args()

# Write the used-spare list of an ECO case
if args.case in USED_LISTS:
    if not args.used:
        parser.error(f"{args.case} needs --used")
    with open(args.used, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(USED_HEADER)
        writer.writerows(USED_LISTS[args.case])
    print(f"bad_defs: wrote {args.used}, {len(USED_LISTS[args.case])} used spares")

die, sites, components, nets = CASES[args.case]
lines = [
    "VERSION 5.8 ;",
    f"DESIGN {args.case} ;",
    "UNITS DISTANCE MICRONS 1000 ;",
    f"DIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;",
    f"ROW row_0 CoreSite 0 0 N DO {sites} BY 1 STEP 480 0 ;",
    f"COMPONENTS {len(components)} ;",
]
lines += [f"- {name} {master} + PLACED ( {x} 0 ) N ;" for name, master, x in components]
lines.append("END COMPONENTS")
if nets:
    lines.append(f"NETS {len(nets)} ;")
    lines += [f"- {name} {pins} ;" for name, pins in nets]
    lines.append("END NETS")
lines.append("END DESIGN")

with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"bad_defs: wrote {args.out}")
