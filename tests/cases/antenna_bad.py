"""Antenna check's bad input"""

import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_bad")
layers = {name: layout.layer(number, 0) for name, number in
          {"Activ": 1, "GatPoly": 5, "Cont": 6, "Metal1": 8}.items()}


def box(layer, x0, y0, x1, y1):
    top.shapes(layers[layer]).insert(db.DBox(x0, y0, x1, y1))


# Draw one gate of 0.2 um2 whose poly ends in a contact under a Metal1 wire
# of 100 um2, which is 500 times the gate area
def gate_on_wire(y):
    box("Activ", 0.0, y, 2.0, y + 1.0)
    box("GatPoly", 0.9, y - 0.3, 1.1, y + 2.7)
    box("GatPoly", 0.7, y + 2.1, 1.3, y + 2.7)
    box("Cont", 0.92, y + 2.32, 1.08, y + 2.48)
    box("Metal1", 0.8, y + 2.2, 200.8, y + 2.7)


# The gate at y = 0 has no diode, so only it breaks the rule
gate_on_wire(0.0)

# Give the gate at y = 20 an n+ diode of 1 um2 on its wire
gate_on_wire(20.0)
box("Activ", 10.0, 21.5, 11.0, 22.5)
box("Cont", 10.42, 22.32, 10.58, 22.48)
box("Metal1", 10.3, 22.2, 10.7, 22.7)

layout.write(args.out)
print(f"antenna_bad: wrote {args.out}")
