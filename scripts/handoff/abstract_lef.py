# ============================================================================
# abstract_lef.py
# Block abstract over the L outline, from the raw abstract
# ============================================================================

import argparse
import re
import sys
import textwrap

from def_text import layout_id, read_die, read_pins

parser = argparse.ArgumentParser()
parser.add_argument("--raw", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--cell-lef", action="append", default=[])
parser.add_argument("--port-pins", required=True)
parser.add_argument("--channels", required=True)
parser.add_argument("--exact", required=True)
parser.add_argument("--sdc", action="append", default=[])
parser.add_argument("--full-layer", action="append", default=[])
parser.add_argument("--out", required=True)
args = parser.parse_args()

die = read_die(args.def_file)
pins = read_pins(args.def_file)
dbu = die.dbu


def microns(value):
    return f"{value / dbu:.3f}".rstrip("0").rstrip(".")


# ----------------------------------------------------------------------------
# Rectangles of an outline with boxes cut out
# ----------------------------------------------------------------------------

def subtract(intervals, cut):
    kept = []
    for start, end in intervals:
        if cut[1] <= start or cut[0] >= end:
            kept.append((start, end))
            continue
        if start < cut[0]:
            kept.append((start, cut[0]))
        if cut[1] < end:
            kept.append((cut[1], end))
    return kept


def carve(points, cuts):
    """The polygon less the boxes, as rectangles merged along y."""
    edges = list(zip(points, points[1:] + points[:1]))
    levels = sorted({y for _, y in points} | {box[1] for box in cuts} | {box[3] for box in cuts})
    rectangles, open_spans = [], {}
    for low, high in zip(levels, levels[1:]):
        middle = (low + high) / 2
        crossings = sorted(ax for (ax, ay), (bx, by) in edges
                           if ax == bx and min(ay, by) < middle < max(ay, by))
        spans = list(zip(crossings[0::2], crossings[1::2]))
        for box in cuts:
            if box[1] < middle < box[3]:
                spans = subtract(spans, (box[0], box[2]))
        spans = set(spans)
        for span in list(open_spans):
            if span not in spans:
                rectangles.append((span[0], open_spans.pop(span), span[1], low))
        for span in spans:
            open_spans.setdefault(span, low)
    for span, start in open_spans.items():
        rectangles.append((span[0], start, span[1], levels[-1]))
    return sorted(rectangles, key=lambda box: (box[1], box[0]))


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

spacing, layer = {}, None
with open(args.tech_lef) as stream:
    for line in stream:
        words = line.split("#")[0].split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif layer and words[:2] == ["WIDTH", "0"] and layer not in spacing:
            spacing[layer] = round(float(words[2].rstrip(";")) * dbu)

antenna = {}
for path in args.cell_lef:
    macro = pin = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:1] in (["ANTENNAGATEAREA"], ["ANTENNADIFFAREA"]) and macro and pin:
                key = (f"{macro}/{pin}", words[0])
                antenna[key] = antenna.get(key, 0.0) + float(words[1])

# A port's antenna areas are the sums over the cell pins on its net, so the
# top's antenna check sees the block's gates and diodes behind the pin.
port_antenna = {}
with open(args.port_pins) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        gate = sum(antenna.get((pin, "ANTENNAGATEAREA"), 0.0) for pin in words[1:])
        diff = sum(antenna.get((pin, "ANTENNADIFFAREA"), 0.0) for pin in words[1:])
        port_antenna[words[0]] = (gate, diff)

clocks = set()
for path in args.sdc:
    with open(path) as stream:
        for match in re.finditer(r"create_clock\s.*\[get_ports\s+\{?([\w\s\[\]]+?)\}?\]", stream.read()):
            clocks.update(match.group(1).split())

channels = []
with open(args.channels) as stream:
    for line in stream:
        words = line.split()
        if words[10] == "1" and words[6] != "-":
            channels.append((words[1], tuple(int(value) for value in words[6:10])))

exact = {}
with open(args.exact) as stream:
    for line in stream:
        words = line.split()
        exact.setdefault(words[0], []).append(tuple(int(value) for value in words[1:5]))

# ----------------------------------------------------------------------------
# Pins from the raw abstract, with clock use and antenna figures
# ----------------------------------------------------------------------------

with open(args.raw) as stream:
    raw = stream.read()
start = raw.index("  PIN ")
end = raw.index("  OBS")
pin_text = []
for block in re.split(r"(?m)^(?=  PIN )", raw[start:end]):
    if not block.strip():
        continue
    name = block.split()[1]
    lines = block.splitlines(keepends=True)
    if name in clocks:
        lines = [line.replace("USE SIGNAL ;", "USE CLOCK ;") for line in lines]
    gate, diff = port_antenna.get(name, (0.0, 0.0))
    figures = []
    if gate > 0:
        figures.append(f"    ANTENNAGATEAREA {gate:.4f} ;\n")
    if diff > 0:
        figures.append(f"    ANTENNADIFFAREA {diff:.4f} ;\n")
    at = next(index for index, line in enumerate(lines) if line.strip().startswith("USE ")) + 1
    pin_text.append("".join(lines[:at] + figures + lines[at:]))

lef_pins = set(re.findall(r"(?m)^  PIN (\S+)", raw))
def_pins = {pin.name for pin in pins}
if lef_pins != def_pins:
    sys.exit(f"abstract_lef: the raw abstract's pins differ from the DEF's: {sorted(lef_pins ^ def_pins)[:5]}")
missing = sorted(set(port_antenna) - lef_pins)
if missing:
    sys.exit(f"abstract_lef: no pin in the abstract for {missing[:5]}")

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

# Each pin is cut out with one spacing of its layer around it, and each clear
# channel with it, so that a top wire can land on the pin without meeting an
# obstruction. Real metal of other nets lies at least that far from a pin.
obstructions = []
for layer in args.full_layer:
    halo = spacing.get(layer, 0)
    cuts = [(x0 - halo, y0 - halo, x1 + halo, y1 + halo)
            for pin in pins if pin.layer == layer for x0, y0, x1, y1 in [pin.box]]
    cuts += [box for channel_layer, box in channels if channel_layer == layer]
    obstructions.append((layer, carve(die.points, cuts)))
for layer, boxes in exact.items():
    obstructions.append((layer, sorted(boxes, key=lambda box: (box[1], box[0]))))

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

x_min, y_min, x_max, y_max = die.box
outline = ", ".join(f"({microns(x)} {microns(y)})" for x, y in die.points)
supply = [pin for pin in pins if pin.use in ("POWER", "GROUND")]

# A pin whose channel is blocked is still reached from the layer above it
# where the abstract leaves that layer open over the pin.
layer_above = {"met4": "met5", "met3": "met4", "met2": "met3", "met1": "met2"}
open_channel, from_above, enclosed = 0, 0, 0
with open(args.channels) as stream:
    for line in stream:
        words = line.split()
        if words[10] == "1":
            open_channel += 1
            continue
        box = tuple(int(value) for value in words[2:6])
        above = layer_above.get(words[1])
        covered = above in args.full_layer or any(
            x0 < box[2] and box[0] < x1 and y0 < box[3] and box[1] < y1
            for x0, y0, x1, y1 in exact.get(above, []))
        if covered:
            enclosed += 1
        else:
            from_above += 1
access = f"where the layout leaves that clear ({open_channel} of {len(supply)})"
if from_above:
    access += f", or else from the layer above ({from_above})"
if enclosed:
    access += f". {enclosed} are enclosed"
    print(f"abstract_lef: {enclosed} supply pins can be reached neither along their strap nor from above")
notes = [
    "Generated by scripts/handoff/abstract_lef.py from OpenROAD's write_abstract_lef "
    f"of layout {layout_id(args.def_file)}. Do not edit.",
    "",
    f"The outline is the polygon {outline} um. SIZE is its bounding box, and the "
    "obstructions cover the polygon alone, so the notch carries none. The supply pins "
    "are the grid's feed points. Each is reached along its strap from the nearer edge "
    f"of the outline, {access}.",
]
header = ["# " + "=" * 76, f"# {args.out.rsplit('/', 1)[-1]}", "# Abstract of the hardened adm_slice block",
          "# " + "=" * 76]
for note in notes:
    header += [f"# {line}" for line in textwrap.wrap(note, 76)] if note else ["#"]

text = [
    "\n".join(header) + "\n",
    raw[:raw.index("MACRO")],
    f"MACRO {die.design}\n",
    "  CLASS BLOCK ;\n",
    f"  FOREIGN {die.design} 0 0 ;\n",
    "  ORIGIN 0 0 ;\n",
    f"  SIZE {microns(x_max - x_min)} BY {microns(y_max - y_min)} ;\n",
    "  SYMMETRY X Y ;\n",
]
if die.site:
    text.append(f"  SITE {die.site} ;\n")
text += pin_text
text.append("  OBS\n")
for layer, boxes in obstructions:
    text.append(f"    LAYER {layer} ;\n")
    for x0, y0, x1, y1 in boxes:
        text.append(f"      RECT {microns(x0)} {microns(y0)} {microns(x1)} {microns(y1)} ;\n")
text.append("  END\n")
text.append(f"END {die.design}\n\nEND LIBRARY\n")

with open(args.out, "w") as stream:
    stream.write("".join(text))
print(f"abstract_lef: {len(lef_pins)} pins, {sum(len(boxes) for _, boxes in obstructions)} obstruction rectangles")
