"""Tiled Activ, GatPoly and metal fill for the chip."""

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--top", default="zillah_chip")
args = parser.parse_args()

EDGE_SEAL = (39, 0)

# Tiles of the kit's fill rules: layer, datatype, width, height, pitch in x
# and y, keep-out from cell outlines, all in um. Activ goes first, and
# GatPoly keeps 1.1 um from it.
FILLS = [
    ("Activ", 1, 22, 3.4, 3.4, 5.0, 5.0, 1.5),
    ("GatPoly", 5, 22, 5.0, 1.4, 10.0, 2.5, 1.5),
]
ACTIV_TO_POLY = 1.1

layout = db.Layout()
print(f"fill: reading {args.gds}")
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"fill: no cell {args.top}")
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# Fill inside the seal ring only
seal = db.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL)))
if seal.is_empty():
    sys.exit("fill: no seal ring in the layout")
inside = db.Region()
for polygon in seal.merged().each():
    for hole in range(polygon.holes()):
        inside.insert(db.Polygon(list(polygon.each_point_hole(hole))))
if inside.is_empty():
    inside = db.Region(seal.bbox()).sized(-um(80.0))
print(f"fill: {inside.area() * dbu * dbu / 1e6:.3f} mm2 inside the seal ring")

# Keep out of every placed cell, pad and macro, taken by its outline, but
# not out of the seal ring or the metal fill that the kit's filler put in
outlines = db.Region()
for instance in top.each_inst():
    name = instance.cell.name.lower()
    if "sealring" in name or name.endswith("_fill_cell"):
        continue
    outlines.insert(instance.bbox())
outlines.merge()

filled = db.Region()
for name, layer, datatype, width, height, pitch_x, pitch_y, keep_out in FILLS:
    region = inside - outlines.sized(um(keep_out))
    if name == "GatPoly":
        region -= filled.sized(um(ACTIV_TO_POLY))
    tile = layout.create_cell(f"FILL_{name}")
    tile.shapes(layout.layer(layer, datatype)).insert(db.Box(0, 0, um(width), um(height)))
    top.fill_region(region, tile.cell_index(), db.Box(0, 0, um(pitch_x), um(pitch_y)), None)
    tiles = 0
    for instance in top.each_inst():
        if instance.cell_index == tile.cell_index():
            tiles += max(instance.na, 1) * max(instance.nb, 1)
    area = tiles * width * height
    print(f"fill: {name} {tiles} tiles, {area / 1e6:.3f} mm2 in {region.area() * dbu * dbu / 1e6:.3f} mm2 free")
    if name == "Activ":
        filled = db.Region(top.begin_shapes_rec(layout.layer(layer, datatype)))
        filled.merge()

# Fill Metal1 to Metal5 between the wires with small tiles. The kit's metal
# filler keeps 1.5 to 2 um from every wire, which left the routed core under
# the 25% local density on Metal2 to Metal5. Tiles keep 0.45 um from wires
# (the rule is 0.42) and stay off the SRAMs and the pad ring, whose metal is
# their own. Shapes are handled by hierarchy, which keeps the run short.
METAL_FILLS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]
METAL_TILE = 1.0
METAL_PITCH = 1.6
METAL_TO_WIRE = 0.45
hard = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(("RM_IHPSG13", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        hard.insert(instance.bbox())
hard.merge()
store = db.DeepShapeStore()
store.threads = 8
for name, layer in METAL_FILLS:
    wires = db.Region(top.begin_shapes_rec(layout.layer(layer, 0)), store)
    wires += db.Region(top.begin_shapes_rec(layout.layer(layer, 2)), store)
    blocked = wires.sized(um(METAL_TO_WIRE)).flatten()
    region = inside - hard - blocked
    tile = layout.create_cell(f"FILL_{name}")
    tile.shapes(layout.layer(layer, 22)).insert(db.Box(0, 0, um(METAL_TILE), um(METAL_TILE)))
    top.fill_region(region, tile.cell_index(), db.Box(0, 0, um(METAL_PITCH), um(METAL_PITCH)), None)
    tiles = 0
    for instance in top.each_inst():
        if instance.cell_index == tile.cell_index():
            tiles += max(instance.na, 1) * max(instance.nb, 1)
    print(f"fill: {name} {tiles} tiles, {tiles * METAL_TILE ** 2 / 1e6:.3f} mm2")

save = db.SaveLayoutOptions()
save.write_context_info = False
layout.write(args.out, save)
print(f"fill: wrote {args.out}")
