#!/usr/bin/env python3
"""Layer XOR of two chip GDS files"""

import argparse
import csv
import os
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

# Layers that a metal-only change may touch, by the kit's names
METAL_ONLY = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]

# Beyond this many changed instances or shapes on a layer, the whole chip is
# compared, because boxes one by one would cost more than the flat XOR
WINDOW_LIMIT = 20000

parser = argparse.ArgumentParser()
parser.add_argument("old_gds")
parser.add_argument("new_gds")
parser.add_argument("top")
parser.add_argument("--csv", required=True)
parser.add_argument("--masks", required=True, help="CSV of the masks that differ")
parser.add_argument("--lyp", help="the kit's layer properties, for the layer names")
parser.add_argument("--tile", type=float, default=400.0, help="tile edge in um")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--flat", action="store_true", help="XOR the whole chip on every layer")
args = parser.parse_args()
threads = max(1, min(args.threads, 4))

start = time.time()


def report(message):
    print(f"gds_xor: {message} ({time.time() - start:.0f} s)", flush=True)


def fail(message):
    print(f"FAIL: {message}")
    print("gds_xor: FAIL")
    sys.exit(1)


# Turn any crash into a failed check
def crashed(kind, value, trace):
    traceback.print_exception(kind, value, trace)
    print(f"FAIL: {kind.__name__}: {value}")
    print("gds_xor: FAIL")


sys.excepthook = crashed

# Read the layer names of the kit
lyp = args.lyp
if lyp is None:
    if not os.environ.get("PDK_ROOT"):
        fail("PDK_ROOT is not set and no --lyp was given")
    lyp = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
try:
    properties = list(ElementTree.parse(lyp).getroot().iter("properties"))
except (OSError, ElementTree.ParseError) as error:
    fail(f"cannot read the layer names from {lyp}: {error}")
purpose_names = {}
mask_names = {}
for entry in properties:
    name = entry.findtext("name")
    source = entry.findtext("source")
    if not name or not source or "/" not in source:
        continue
    layer, datatype = source.split("@")[0].split("/")
    purpose_names[(int(layer), int(datatype))] = name
    mask_names.setdefault(int(layer), name.split(".")[0])
report(f"{len(purpose_names)} layer names from {lyp}")
if not all(name in mask_names.values() for name in METAL_ONLY):
    fail(f"{lyp} lacks some of {' '.join(METAL_ONLY)}")


def layer_name(pair):
    return purpose_names.get(pair, f"{mask_names.get(pair[0], 'unnamed')} {pair[0]}/{pair[1]}")


def mask_name(pair):
    return mask_names.get(pair[0], f"unnamed {pair[0]}/{pair[1]}")


# Read both layouts
layouts = []
for path in (args.old_gds, args.new_gds):
    report(f"reading {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    top = layout.cell(args.top)
    if top is None:
        fail(f"{path} has no cell {args.top}")
    others = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    if others:
        fail(f"{path} has top cells besides {args.top}: {' '.join(others[:5])}")
    box = top.dbbox()
    report(f"{path}: {layout.cells()} cells, {args.top} is {box.width():.3f} by {box.height():.3f} um, "
           f"database unit {layout.dbu} um")
    layouts.append((layout, top))

# Work on the finer grid when the two files differ in database unit
dbu = min(layout.dbu for layout, _ in layouts)
scales = [db.ICplxTrans(layout.dbu / dbu) for layout, _ in layouts]

# List every layer of either file, and add it empty to the other
pairs = set()
for layout, _ in layouts:
    for index in layout.layer_indexes():
        pairs.add((layout.get_info(index).layer, layout.get_info(index).datatype))
pairs = sorted(pairs)
indexes = [{pair: layout.layer(*pair) for pair in pairs} for layout, _ in layouts]
report(f"{len(pairs)} layers in either file")

# Key instances by cell name and placement, shapes by their text form
cell_names = [{cell.cell_index(): cell.name for cell in layout.each_cell()} for layout, _ in layouts]


def instance_key(side, instance):
    array = instance.cell_inst
    if instance.is_complex():
        trans = instance.cplx_trans
        placement = f"{trans.angle!r} {trans.mag!r} {trans.is_mirror()} {trans.disp.x!r} {trans.disp.y!r}"
        if instance.is_regular_array():
            placement += f" {array.a} {array.b} {array.na} {array.nb}"
    else:
        placement = array.to_s().split(" ", 1)[1]
    return cell_names[side][array.cell_index] + " " + placement


def shape_keys(side, cell, pair):
    return Counter(shape.to_s() for shape in cell.shapes(indexes[side][pair]).each())


# Find the cells whose flat content may differ, layer by layer, from the
# leaves up. A cell that matches by name, own shapes and placements of
# matching children is the same on that layer, so its instances cancel.
(old, old_top), (new, new_top) = layouts
every_layer = frozenset(pairs)
changed_layers = {}
for index in old.each_cell_bottom_up():
    cell = old.cell(index)
    if cell.name == args.top:
        continue
    other = new.cell(cell.name)
    if other is None:
        changed_layers[cell.name] = every_layer
        continue
    children = Counter(instance_key(0, instance) for instance in cell.each_inst())
    if children != Counter(instance_key(1, instance) for instance in other.each_inst()):
        changed_layers[cell.name] = every_layer
        continue
    changed = {pair for pair in pairs if shape_keys(0, cell, pair) != shape_keys(1, other, pair)}
    for instance in cell.each_inst():
        changed |= changed_layers[cell_names[0][instance.cell_index]]
    changed_layers[cell.name] = frozenset(changed)
for cell in new.each_cell():
    if old.cell(cell.name) is None:
        changed_layers[cell.name] = every_layer
report(f"{sum(1 for changed in changed_layers.values() if changed)} of {len(changed_layers)} cells differ "
       f"below {args.top}")

# Collect the windows where the chip can differ: instances of the top cell
# that have no twin or whose cell differs, and the top cell's own shapes
# that have no twin
windows = {pair: [] for pair in pairs}
whole_chip = set(pairs) if args.flat else set()
placements = [Counter(instance_key(side, instance) for instance in top.each_inst())
              for side, (_, top) in enumerate(layouts)]
for side, (layout, top) in enumerate(layouts):
    unmatched = placements[side] - placements[1 - side]
    suspects = []
    for instance in top.each_inst():
        changed = changed_layers[cell_names[side][instance.cell_index]]
        key = instance_key(side, instance) if unmatched else None
        if unmatched.get(key, 0) > 0:
            unmatched[key] -= 1
            suspects.append((instance, every_layer))
        elif changed:
            suspects.append((instance, changed))
    report(f"{args.top} in file {side + 1}: "
           f"{sum(placements[side].values())} instances, {len(suspects)} without a twin or of a changed cell")
    if len(suspects) > WINDOW_LIMIT:
        whole_chip.update(pairs)
        continue
    for instance, changed in suspects:
        for pair in changed:
            box = instance.bbox_per_layer(indexes[side][pair])
            if not box.empty():
                windows[pair].append(box.transformed(scales[side]).enlarged(1, 1))
for pair in pairs:
    if pair in whole_chip:
        continue
    keys = [shape_keys(side, top, pair) for side, (_, top) in enumerate(layouts)]
    if keys[0] == keys[1]:
        continue
    for side, (_, top) in enumerate(layouts):
        extra = keys[side] - keys[1 - side]
        if sum(extra.values()) > WINDOW_LIMIT:
            whole_chip.add(pair)
            break
        for shape in top.shapes(indexes[side][pair]).each():
            if extra.get(shape.to_s(), 0) > 0:
                windows[pair].append(shape.bbox().transformed(scales[side]).enlarged(1, 1))
chip = db.Box()
for side, (_, top) in enumerate(layouts):
    chip += top.bbox().transformed(scales[side])
chip = chip.enlarged(1, 1)
report(f"{len(whole_chip)} layers to compare over the whole chip, the others in windows, "
       f"tiles of {args.tile} um on {threads} threads")


def texts(side, pair, window):
    found = Counter()
    iterator = layouts[side][1].begin_shapes_rec(indexes[side][pair])
    iterator.shape_flags = db.Shapes.STexts
    iterator.region = window.transformed(scales[side].inverted())
    while not iterator.at_end():
        text = iterator.shape().text.transformed(scales[side] * iterator.trans())
        found[(text.string, text.x, text.y)] += 1
        iterator.next()
    return found


# XOR each layer flat inside its windows, tile by tile
rows = []
forbidden = []
masks = {}
polygon_flags = db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths
for pair in pairs:
    name = layer_name(pair)
    window = db.Region(chip) if pair in whole_chip else db.Region(windows[pair]).merged()
    difference = db.Region()
    text_changes = 0
    changed_text = None
    if not window.is_empty():
        processor = db.TilingProcessor()
        processor.dbu = dbu
        processor.threads = threads
        processor.tile_size(args.tile, args.tile)
        for side, label in enumerate(("old", "new")):
            iterator = layouts[side][1].begin_shapes_rec(indexes[side][pair])
            iterator.shape_flags = polygon_flags
            iterator.region = window.transformed(scales[side].inverted())
            processor.input(label, iterator, scales[side])
        processor.input("window", window)
        processor.output("difference", difference)
        processor.queue("_output(difference, (old ^ new) & window)")
        processor.execute(f"XOR {name}")
        difference.merge()

        # Compare the labels apart, because the XOR sees polygons only
        old_texts, new_texts = texts(0, pair, window), texts(1, pair, window)
        changed_texts = (old_texts - new_texts) + (new_texts - old_texts)
        text_changes = sum(changed_texts.values())
        if changed_texts:
            changed_text = next(iter(changed_texts))

    area = difference.area() * dbu * dbu
    differs = not difference.is_empty() or text_changes > 0
    allowed = mask_name(pair) in METAL_ONLY
    sample = ""
    if not difference.is_empty():
        centre = next(iter(difference.each())).bbox().center()
        sample = f"{centre.x * dbu:.3f} {centre.y * dbu:.3f}"
    elif changed_text:
        sample = f"{changed_text[1] * dbu:.3f} {changed_text[2] * dbu:.3f} label {changed_text[0]}"
    verdict = "same" if not differs else ("differs" if allowed else "FAIL")
    report(f"{pair[0]}/{pair[1]} {name}: {window.area() * dbu * dbu:.1f} um2 compared, "
           f"{difference.count()} polygons and {area:.3f} um2 differ, {text_changes} labels, {verdict}")
    if differs:
        masks.setdefault(mask_name(pair), []).append(f"{pair[0]}/{pair[1]}")
        if not allowed:
            forbidden.append((name, pair, sample))
    rows.append({"layer": pair[0], "datatype": pair[1], "name": name, "mask": mask_name(pair),
                 "compared_um2": f"{window.area() * dbu * dbu:.1f}", "xor_polygons": difference.count(),
                 "xor_area_um2": f"{area:.4f}", "label_changes": text_changes,
                 "metal_only": "yes" if allowed else "no", "result": verdict, "sample_um": sample})

# Write the table and the mask list
with open(args.csv, "w", newline="") as handle:
    writer = csv.DictWriter(handle, list(rows[0]) if rows else ["layer", "datatype"])
    writer.writeheader()
    writer.writerows(rows)
with open(args.masks, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["mask", "gds_layers"])
    writer.writerows([mask, " ".join(layers)] for mask, layers in masks.items())
report(f"wrote {args.csv} and {args.masks}")
print(f"gds_xor: masks that differ: {' '.join(masks) if masks else 'none'}")

for name, pair, sample in forbidden:
    print(f"FAIL: {name} ({pair[0]}/{pair[1]}) differs, for example at {sample} um")
if not rows:
    fail("no layers in either file")
if forbidden:
    print(f"gds_xor: FAIL, {len(forbidden)} layers outside Metal1 to Metal5 and Via1 to Via4 differ")
    sys.exit(1)
print(f"gds_xor: PASS, {len(rows)} layers compared, every difference on Metal1 to Metal5 and Via1 to Via4")
