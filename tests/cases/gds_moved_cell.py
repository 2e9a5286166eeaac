"""Spoiled copies of the chip GDS for the layer XOR"""

import argparse
import sys

import klayout.db as db

# One placement site of the core rows, in um
SITE = 0.48

parser = argparse.ArgumentParser()
parser.add_argument("case", choices=["moved_cell", "metal2_added", "cell_edited"])
parser.add_argument("source")
parser.add_argument("--top", default="zillah_chip")
parser.add_argument("--out", required=True)
args = parser.parse_args()

print(f"gds_moved_cell: reading {args.source}")
layout = db.Layout()
layout.read(args.source)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds_moved_cell: no cell {args.top} in {args.source}")

# Move the first logic cell of the top one site east. Fill and decap cells
# are passed over, so that the case moves a cell with transistors and pins.
if args.case == "moved_cell":
    passive = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("sg13g2_") and not name.startswith(passive) and not instance.is_regular_array():
            break
    else:
        sys.exit(f"gds_moved_cell: no standard cell in {args.top}")
    before = instance.dcplx_trans.disp
    instance.transform(db.DTrans(SITE, 0.0))
    print(f"gds_moved_cell: moved {name} from {before.x:.3f},{before.y:.3f} to "
          f"{instance.dcplx_trans.disp.x:.3f},{instance.dcplx_trans.disp.y:.3f} um")

# Widen the gate of the kit's smallest inverter in place, so that the cell
# keeps its name and every placement while its layout changes
elif args.case == "cell_edited":
    cell = layout.cell("sg13g2_inv_1")
    if cell is None:
        sys.exit(f"gds_moved_cell: no sg13g2_inv_1 in {args.source}")
    gate = db.Region(cell.shapes(layout.layer(5, 0)))
    if gate.is_empty():
        sys.exit("gds_moved_cell: sg13g2_inv_1 has no GatPoly")
    cell.shapes(layout.layer(5, 0)).insert(gate.sized(int(round(0.01 / layout.dbu))))
    print("gds_moved_cell: grew the GatPoly of sg13g2_inv_1 by 0.01 um")

# Add one Metal2 rectangle at the centre of the die
else:
    centre = top.dbbox().center()
    box = db.DBox(centre.x, centre.y, centre.x + 2.0, centre.y + 0.2)
    top.shapes(layout.layer(10, 0)).insert(box)
    print(f"gds_moved_cell: added Metal2 rectangle {box}")

save = db.SaveLayoutOptions()
save.write_context_info = False
layout.write(args.out, save)
print(f"gds_moved_cell: wrote {args.out}")
