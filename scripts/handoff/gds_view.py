# ============================================================================
# gds_view.py
# Checks the merged GDS and measures its supply pin access
# ============================================================================

import argparse
import sys

import klayout.db as db

from def_text import read_die, read_pins, vertical_layers

# GDS layer numbers of the routing layers (drawing and pin datatypes 20, 16)
GDS_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
DRAWING, PIN = 20, 16
BOUNDARY_LAYERS = {235}

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--macro", action="append", default=[])
parser.add_argument("--exact-layer", action="append", default=[])
parser.add_argument("--channels", required=True)
parser.add_argument("--exact", required=True)
args = parser.parse_args()

failures = []
layout = db.Layout()
layout.read(args.gds)
die = read_die(args.def_file)
pins = read_pins(args.def_file)
vertical = vertical_layers(args.tech_lef)
scale = round(die.dbu * layout.dbu)
if scale != 1:
    sys.exit(f"gds_view: the GDS grid ({layout.dbu} um) differs from the DEF's")
top = layout.cell(die.design)
if top is None or top not in layout.top_cells():
    sys.exit(f"gds_view: no top cell {die.design} in {args.gds}")


def region_of(layer, datatypes=(DRAWING, PIN)):
    region = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(GDS_LAYERS[layer], datatype)
        if index is not None:
            region.insert(db.RecursiveShapeIterator(layout, top, index))
    return region.merged()


# ----------------------------------------------------------------------------
# SRAM macros merged
# ----------------------------------------------------------------------------

poly = layout.find_layer(66, 20)
for name in args.macro:
    cell = layout.cell(name)
    if cell is None:
        failures.append(f"no cell {name}")
        continue
    placed = sum(1 for inst in top.each_inst() if inst.cell_index == cell.cell_index())
    drawn = poly is not None and not db.RecursiveShapeIterator(layout, cell, poly).at_end()
    print(f"gds_view: {name} placed {placed} times, {'with' if drawn else 'without'} its layout")
    if not placed or not drawn:
        failures.append(f"{name} is not merged ({placed} placed, drawn {drawn})")

# ----------------------------------------------------------------------------
# Pins on datatype 20 and an empty notch
# ----------------------------------------------------------------------------

for layer, number in GDS_LAYERS.items():
    index = layout.find_layer(number, PIN)
    if index is None:
        continue
    pin_region = db.Region(top.shapes(index))
    drawn = layout.find_layer(number, DRAWING)
    missing = pin_region - (db.Region(top.shapes(drawn)) if drawn is not None else db.Region())
    if not missing.is_empty():
        failures.append(f"{missing.count()} pin shapes on {layer} are not drawn on datatype {DRAWING}")

outline = db.Region(db.Polygon([db.Point(x, y) for x, y in die.points]))
notch = db.Region(outline.bbox()) - outline
for index in layout.layer_indexes():
    if layout.get_info(index).layer in BOUNDARY_LAYERS:
        continue
    for box in notch.each():
        inner = box.bbox().enlarged(-1, -1)
        shapes = db.RecursiveShapeIterator(layout, top, index, inner, False)
        if not shapes.at_end():
            failures.append(f"layer {layout.get_info(index)} has shapes in the notch")
            break
print(f"gds_view: notch {notch.area() / die.dbu ** 2:.0f} um2 checked on every layer")

# ----------------------------------------------------------------------------
# Access to each supply pin from the die's edge
# ----------------------------------------------------------------------------

# A top wire reaches a supply pin inside the outline along the pin's strap,
# from the nearer outline edge, so that channel must hold no metal of the
# block. Each line gives the pin, its box, the channel's box and 1 if clear.
metal = {}
with open(args.channels, "w") as out:
    for pin in pins:
        if pin.use not in ("POWER", "GROUND"):
            continue
        x0, y0, x1, y1 = pin.box
        if pin.layer not in metal:
            metal[pin.layer] = region_of(pin.layer)
        if pin.layer in vertical:
            up = db.Box(x0, y1, x1, die.box[3])
            down = db.Box(x0, die.box[1], x1, y0)
            ray = min((up, down), key=lambda box: box.height())
        else:
            right = db.Box(x1, y0, die.box[2], y1)
            left = db.Box(die.box[0], y0, x0, y1)
            ray = min((right, left), key=lambda box: box.width())
        channel = (db.Region(ray) & outline).merged()
        clear = channel.is_empty() or (metal[pin.layer] & db.Region(
            [piece.bbox().enlarged(-1, -1) for piece in channel.each()])).is_empty()
        for box in channel.each():
            box = box.bbox()
            out.write(f"{pin.name} {pin.layer} {x0} {y0} {x1} {y1} "
                      f"{box.left} {box.bottom} {box.right} {box.top} {int(clear)}\n")
        if channel.is_empty():
            out.write(f"{pin.name} {pin.layer} {x0} {y0} {x1} {y1} - - - - 1\n")

# ----------------------------------------------------------------------------
# Exact metal of layers that the abstract does not cover whole
# ----------------------------------------------------------------------------

with open(args.exact, "w") as out:
    for layer in args.exact_layer:
        held = region_of(layer)
        pin_boxes = db.Region([db.Box(*pin.box) for pin in pins if pin.layer == layer])
        rest = (held - pin_boxes).merged()
        for piece in rest.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each():
            box = piece.bbox()
            if piece.area() != box.area():
                failures.append(f"a shape on {layer} is not rectilinear at {box}")
            out.write(f"{layer} {box.left} {box.bottom} {box.right} {box.top}\n")

for failure in failures:
    print(f"gds_view: FAIL {failure}")
if failures:
    sys.exit(1)
print("gds_view: the GDS holds every macro and its pins")
