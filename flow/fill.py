"""Tiled Activ, GatPoly and metal fill for the chip."""

import argparse
import multiprocessing
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--top", default="zillah_chip")
parser.add_argument("--threads", type=int, default=3)
parser.add_argument("--base-fill")
args = parser.parse_args()

EDGE_SEAL = (39, 0)
start = time.time()


def report(message):
    print(f"fill: {message} ({time.time() - start:.0f} s)", flush=True)


# Tiles of the kit's fill rules: layer, datatype, width, height, pitch in x
# and y, keep-out from cell outlines, all in um. Activ goes first, and
# GatPoly keeps 1.1 um from it.
FILLS = [
    ("Activ", 1, 22, 3.4, 3.4, 5.0, 5.0, 1.5),
    ("GatPoly", 5, 22, 5.0, 1.4, 10.0, 2.5, 1.5),
]
ACTIV_TO_POLY = 1.1

layout = db.Layout()
report(f"reading {args.gds}")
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

# Keep every fill layer as far from the seal ring as Seal.b keeps Activ. Fill
# flush with the ring's inner edge broke AFil.c1 and GFil.d against its Activ.
SEAL_TO_FILL = 4.9
inside = inside.sized(-um(SEAL_TO_FILL))
report(f"{inside.area() * dbu * dbu / 1e6:.3f} mm2 inside the seal ring")

# Keep out of every placed cell, pad and macro, taken by its outline, but
# not out of the seal ring or the metal fill that the kit's filler put in
outlines = db.Region()
for instance in top.each_inst():
    name = instance.cell.name.lower()
    if "sealring" in name or name.endswith("_fill_cell"):
        continue
    outlines.insert(instance.bbox())
outlines.merge()

# Take the Activ and GatPoly fill of an earlier release as it stands, when
# given one, because the outlines below include the routing's via cells and
# a metal-only change must keep every layer under Metal1
if args.base_fill:
    base = db.Layout()
    base.read(args.base_fill)
    base_top = base.cell(args.top)
    if base_top is None or base.dbu != layout.dbu:
        sys.exit(f"fill: {args.base_fill} has no cell {args.top} in the same units")
    for name, layer, datatype, width, height, pitch_x, pitch_y, keep_out in FILLS:
        source = base.cell(f"FILL_{name}")
        if source is None or source.bbox() != db.Box(0, 0, um(width), um(height)):
            sys.exit(f"fill: {args.base_fill} has no {name} fill tile of {width} by {height} um")
        tile = layout.create_cell(f"FILL_{name}")
        tile.shapes(layout.layer(layer, datatype)).insert(db.Box(0, 0, um(width), um(height)))
        tiles = 0
        for instance in base_top.each_inst():
            if instance.cell_index == source.cell_index():
                array = instance.cell_inst.dup()
                array.cell_index = tile.cell_index()
                top.insert(array)
                tiles += max(instance.na, 1) * max(instance.nb, 1)
        report(f"{name} {tiles} tiles taken from {args.base_fill}")
else:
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
        report(f"{name} {tiles} tiles, {area / 1e6:.3f} mm2 in {region.area() * dbu * dbu / 1e6:.3f} mm2 free")
        if name == "Activ":
            filled = db.Region(top.begin_shapes_rec(layout.layer(layer, datatype)))
            filled.merge()

# Metal fill rules of the kit (layout rules, section 5.18), in um
MFIL_MIN_WIDTH = 1.0   # MFil.a1
MFIL_SPACE = 0.42      # MFil.b
MFIL_TO_METAL = 0.42   # MFil.c
MFIL_TO_TRANS = 1.0    # MFil.d

# Fill Metal1 to Metal5 with the free space itself. The space clear of every
# wire is cut by a grid of lanes into cells of 4.95 um, under MFil.a2, opened
# to the minimum width and split into rectangles. Tiles of one size on a
# fixed pitch left the routed core under 25% on Metal2 and Metal3, because
# the gaps between wires seldom fit the pitch. Where a tile of the layout
# would pass its cap, evenly spread pieces are dropped again. The caps keep
# each layer near the middle of the global range (35 to 60%): the pad ring
# holds about 80% Metal3 to Metal5 but only 10% Metal2.
KEEP = MFIL_TO_METAL + 0.03
LANE = MFIL_SPACE + 0.03
PITCH = 5.4
TILE = 20 * PITCH
MIN_WIDTH = um(MFIL_MIN_WIDTH)
SPACE = um(LANE)
METAL_FILLS = [("Metal1", 8, 0.45), ("Metal2", 10, 0.55), ("Metal3", 30, 0.45),
               ("Metal4", 50, 0.45), ("Metal5", 67, 0.45)]
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
OVER_MACROS = 67

# Keep the SRAMs' own Metal1 to Metal4 and the pad ring as they are; Metal5
# routes over the SRAMs and is filled there
macros = db.Region()
ring = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("RM_IHPSG13"):
        macros.insert(instance.bbox())
    elif name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        ring.insert(instance.bbox())
macros.merge()
ring.merge()


def shapes_near(layers, box):
    region = db.Region()
    for layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region.insert(db.Region(top.begin_shapes_rec_touching(index, box)))
    return region


def cut_away(box, guard):
    best = None
    for left, bottom, right, top_edge in (
            (box.left, box.bottom, min(box.right, guard.left), box.top),
            (max(box.left, guard.right), box.bottom, box.right, box.top),
            (box.left, box.bottom, box.right, min(box.top, guard.bottom)),
            (box.left, max(box.bottom, guard.top), box.right, box.top)):
        width, height = right - left, top_edge - bottom
        if width >= MIN_WIDTH and height >= MIN_WIDTH and (best is None or width * height > best.area()):
            best = db.Box(left, bottom, right, top_edge)
    return best


def split_to_boxes(polygon, mode):
    candidates = sorted((part.bbox() for part in polygon.decompose_trapezoids(mode)), key=lambda box: -box.area())
    kept = []
    for box in candidates:
        for other in kept:
            guard = other.enlarged(SPACE, SPACE)
            if box.overlaps(guard):
                box = cut_away(box, guard)
                if box is None:
                    break
        if box is not None and box.width() >= MIN_WIDTH and box.height() >= MIN_WIDTH:
            kept.append(box)
    return kept


def fill_tile(task):
    layer, cap, column, row = task
    tile = db.Box(um(column * TILE), um(row * TILE), um((column + 1) * TILE), um((row + 1) * TILE))
    clear = db.Region(tile) & inside
    if layer != OVER_MACROS:
        clear -= macros
    clear -= ring
    wires = shapes_near([(layer, 0), (layer, 2)], tile.enlarged(um(1.0), um(1.0)))
    wire_area = (wires & db.Region(tile)).area()
    if clear.is_empty():
        return layer, [], wire_area, 0
    clear -= wires.sized(um(KEEP))
    clear -= shapes_near([TRANS], tile.enlarged(um(2.0), um(2.0))).sized(um(MFIL_TO_TRANS + 0.05))
    clear -= shapes_near([(layer, 23), (layer, 24), NO_METAL_FILL], tile.enlarged(um(1.0), um(1.0))).sized(um(KEEP))

    # Cut lanes on the pitch grid, centred on the tile edges
    lanes = db.Region()
    for step in range(21):
        x = um((column * 20 + step) * PITCH)
        y = um((row * 20 + step) * PITCH)
        lanes.insert(db.Box(x - um(LANE / 2), tile.bottom, x + um(LANE / 2), tile.top))
        lanes.insert(db.Box(tile.left, y - um(LANE / 2), tile.right, y + um(LANE / 2)))
    half = um(MFIL_MIN_WIDTH / 2)
    pieces = (clear - lanes).sized(-half).sized(half)

    # Split the pieces into rectangles apart by the fill space
    boxes = [polygon.bbox() for polygon in pieces.rectangles().each()]
    for polygon in pieces.non_rectangles().each():
        across = split_to_boxes(polygon, db.Polygon.TD_htrapezoids)
        along = split_to_boxes(polygon, db.Polygon.TD_vtrapezoids)
        boxes += across if sum(b.area() for b in across) >= sum(b.area() for b in along) else along
    region = db.Region(boxes)
    touching = region.space_check(um(MFIL_SPACE)).polygons(1)
    if not touching.is_empty():
        region -= region.interacting(touching)

    # Drop evenly spread pieces above the density cap
    boxes = sorted((polygon.bbox() for polygon in region.each()), key=lambda box: (box.left, box.bottom))
    fill_area = sum(box.area() for box in boxes)
    excess = fill_area + wire_area - cap * tile.area()
    if excess > 0 and boxes:
        share = min(1.0, excess / fill_area)
        kept, dropped, budget = [], 0, 0.0
        for box in boxes:
            budget += share * box.area()
            if budget >= box.area():
                budget -= box.area()
                dropped += box.area()
            else:
                kept.append(box)
        boxes = kept
        fill_area -= dropped
    return layer, [(box.left, box.bottom, box.right, box.top) for box in boxes], wire_area, fill_area


columns = int(layout.dbu * top.bbox().right / TILE) + 1
rows = int(layout.dbu * top.bbox().top / TILE) + 1
tasks = [(layer, cap, column, row) for _, layer, cap in METAL_FILLS for column in range(columns) for row in range(rows)]
totals = {layer: [0, 0, 0] for _, layer, _ in METAL_FILLS}
with multiprocessing.get_context("fork").Pool(args.threads) as pool:
    for layer, boxes, wire_area, fill_area in pool.imap_unordered(fill_tile, tasks, chunksize=4):
        shapes = top.shapes(layout.layer(layer, 22))
        for left, bottom, right, top_edge in boxes:
            shapes.insert(db.Box(left, bottom, right, top_edge))
        totals[layer][0] += len(boxes)
        totals[layer][1] += wire_area
        totals[layer][2] += fill_area

die = top.bbox().area()
for name, layer, _ in METAL_FILLS:
    count, wire_area, fill_area = totals[layer]
    report(f"{name} {count} pieces, {fill_area * dbu * dbu / 1e6:.3f} mm2, "
           f"{(wire_area + fill_area) / die * 100:.1f}% with the wires")

save = db.SaveLayoutOptions()
save.write_context_info = False
layout.write(args.out, save)
report(f"wrote {args.out}")
