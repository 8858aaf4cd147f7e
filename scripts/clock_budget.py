#!/usr/bin/env python3
# ============================================================================
# clock_budget.py
# Prices the core clock tree's latest path
# ============================================================================

# Usage: clock_budget.py [--liberty FILE] [--rc FILE] [--output FILE]
#                        [--probe CELL SLEW LOAD]...
import argparse
import bisect
import os
import re
import sys
import textwrap

PREFIX = "sky130_fd_sc_hd__"
LIMIT = 3.5
DERATE = 1.05

# Input transition at the driving cell's own input, ns
PORT_SLEW = 0.1

# ----------------------------------------------------------------------------
# Latest path
# ----------------------------------------------------------------------------

# The built tree's path to the far foot of the east arm, about 2.05 mm of
# Manhattan distance from the core clock pins. Each row is a cell and the
# wire it drives. The first cell is the driving cell of the constraints, of
# which the timer counts only the part that its load adds. Where several
# inputs are given, the slowest is priced.
#
#  Stage      Cell        Inputs           Output  Wire (um)  Loads (cell, pin, count)
STAGES = [
    ("pin",      "buf_4",     ("A",),          "X",    10,  [("nand2_4", "A", 1), ("clkbuf_4", "A", 1)]),
    ("arm gate", "nand2_4",   ("A",),          "Y",     5,  [("nand3_4", "A", 1)]),
    ("merge",    "nand3_4",   ("A", "B", "C"), "Y",    30,  [("clkinv_16", "A", 2)]),
    ("trunk 1",  "clkinv_16", ("A",),          "Y",    30,  [("clkinv_16", "A", 8)]),
    ("trunk 2",  "clkinv_16", ("A",),          "Y",  1420,  [("clkinv_8", "A", 4)]),
    ("trunk 3",  "clkinv_8",  ("A",),          "Y",    60,  [("clkinv_16", "A", 1)]),
    ("tap",      "clkinv_16", ("A",),          "Y",   500,  [("clkbuf_16", "A", 11)]),
    ("level",    "clkbuf_16", ("A",),          "X",   400,  [("clkbuf_16", "A", 12)]),
    ("leaf",     "clkbuf_16", ("A",),          "X",   120,  [("sdfrtp_1", "CLK", 13)]),
]


def fail(message):
    print(f"clock_budget: {message}", file=sys.stderr)
    sys.exit(1)


def braced(text, start, what):
    depth = 0
    for match in re.finditer(r"[{}]", text[start:]):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return text[start:start + match.end()]
    fail(f"unbalanced braces in {what}")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*([^;]*);|(\w+)\s*\(([^)]*)\)\s*;)")


def parse_group(text, what):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    root = {"attrs": {}, "groups": []}
    stack = [root]
    position = 0
    while text[position:].strip():
        match = TOKEN.match(text, position)
        if not match:
            fail(f"cannot parse {what} near: {text[position:position + 60].strip()!r}")
        kind, name, close, key, value, complex_key, complex_value = match.groups()
        if kind:
            group = {"kind": kind, "name": name.strip().strip('"'), "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif close:
            stack.pop()
        elif key:
            stack[-1]["attrs"][key] = value.strip().strip('"')
        else:
            stack[-1]["attrs"][complex_key] = complex_value
        position = match.end()
    return root["groups"][0]


class Library:
    def __init__(self, path):
        try:
            self.text = open(path).read()
        except OSError as error:
            fail(f"cannot read the Liberty: {error}")
        self.path = path
        self.cells = {}
        if not re.search(r'time_unit\s*:\s*"1ns"', self.text) or \
           not re.search(r'capacitive_load_unit\s*\(\s*1(\.0*)?\s*,\s*"pf"\s*\)', self.text):
            fail(f"{path} is not in ns and pF")

    def cell(self, name):
        if name not in self.cells:
            start = self.text.find(f'cell ("{PREFIX}{name}")')
            if start < 0:
                fail(f"cell {PREFIX}{name} not found in {self.path}")
            self.cells[name] = parse_group(braced(self.text, start, name), name)
        return self.cells[name]

    def pin(self, cell, pin):
        found = [g for g in self.cell(cell)["groups"] if g["kind"] == "pin" and g["name"] == pin]
        if len(found) != 1:
            fail(f"pin {pin} of {cell} not found once")
        return found[0]

    def capacitance(self, cell, pin):
        try:
            return float(self.pin(cell, pin)["attrs"]["capacitance"])
        except (KeyError, ValueError):
            fail(f"pin {pin} of {cell} has no readable capacitance")

    def arc(self, cell, source, target):
        arcs = [g for g in self.pin(cell, target)["groups"]
                if g["kind"] == "timing" and g["attrs"].get("related_pin") == source]
        if len(arcs) != 1:
            fail(f"arc {source} to {target} of {cell} not found once")
        sense = arcs[0]["attrs"].get("timing_sense")
        if sense not in ("positive_unate", "negative_unate"):
            fail(f"arc {source} to {target} of {cell} is {sense}")
        return arcs[0], sense == "negative_unate"

    def lookup(self, cell, arc, table, slew, load):
        found = [g for g in arc["groups"] if g["kind"] == table]
        if len(found) != 1:
            fail(f"table {table} of {cell} not found once")
        try:
            attrs = found[0]["attrs"]
            rows, columns, values = (
                [float(v) for v in attrs[key].replace('"', "").split(",")]
                for key in ("index_1", "index_2", "values"))
        except (KeyError, ValueError):
            fail(f"table {table} of {cell} is not readable")
        if len(values) != len(rows) * len(columns) or min(len(rows), len(columns)) < 2:
            fail(f"table {table} of {cell} does not match its indices")

        # Bilinear, and linear beyond the table's edges
        i = min(max(bisect.bisect_right(rows, slew) - 1, 0), len(rows) - 2)
        j = min(max(bisect.bisect_right(columns, load) - 1, 0), len(columns) - 2)
        u = (slew - rows[i]) / (rows[i + 1] - rows[i])
        v = (load - columns[j]) / (columns[j + 1] - columns[j])
        at = lambda a, b: values[a * len(columns) + b]
        return ((1 - u) * (1 - v) * at(i, j) + u * (1 - v) * at(i + 1, j)
                + (1 - u) * v * at(i, j + 1) + u * v * at(i + 1, j + 1))


def price(library, cell, source, target, edge_in, slew, load):
    arc, inverting = library.arc(cell, source, target)
    edge = ("fall" if edge_in == "rise" else "rise") if inverting else edge_in
    delay = library.lookup(cell, arc, f"cell_{edge}", slew, load)
    transition = library.lookup(cell, arc, f"{edge}_transition", slew, load)
    return edge, delay, transition


# ----------------------------------------------------------------------------
# Clock wire values
# ----------------------------------------------------------------------------

def clock_wire(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read the wire values: {error}")
    start = re.search(r"set\s+rc_values\s*\{", text)
    slow = start and re.search(r"\bslow\s*\{", braced(text, start.end() - 1, "rc_values"))
    if not slow:
        fail(f"no slow corner in rc_values of {path}")
    corner = braced(text, start.end() - 1 + slow.end() - 1, "the slow corner")
    entry = re.search(r"\n\s*clock\s*\{([^}]*)\}", corner)
    try:
        values = [float(word) for word in entry.group(1).split()]
    except (AttributeError, ValueError):
        values = []
    if len(values) != 4:
        fail(f"no readable slow clock entry in rc_values of {path}")
    # The east arm runs across on met3, so the horizontal pair is taken
    return values[0], values[1]


# ----------------------------------------------------------------------------
# Path
# ----------------------------------------------------------------------------

def path_rows(library, cap_per_um, res_per_um):
    rows = []
    edge, slew, arrival = "rise", PORT_SLEW, 0.0
    for stage, cell, inputs, output, length, loads in STAGES:
        pins = sum(count * library.capacitance(load, pin) for load, pin, count in loads)
        wire_cap, wire_res = length * cap_per_um, length * res_per_um
        load = wire_cap + pins
        priced = [(price(library, cell, pin, output, edge, slew, load), pin) for pin in inputs]
        (edge_out, cell_delay, transition), pin = max(priced, key=lambda p: p[0][1])
        if stage == "pin":
            cell_delay -= price(library, cell, pin, output, edge, slew, 0.0)[1]
        name = cell if len(inputs) == 1 else f"{cell} ({pin})"
        delay = cell_delay + wire_res * (0.5 * wire_cap + pins)
        arrival += delay
        rows.append((stage, name, edge_out, length, load * 1000, slew, delay, arrival))
        edge, slew = edge_out, transition
    return rows


def write_table(path, rows, command):
    total = rows[-1][-1]
    lines = [
        ".. Generated by scripts/clock_budget.py, not edited by hand.",
        f"   {command}",
        "",
        *textwrap.wrap(
            "The core tree's path to the far foot of the east arm, from a rising edge at the "
            "clock pin, is priced below on the kit's slow Liberty and the fitted horizontal "
            "clock wire. Each row is a cell and the wire it drives, with the wire's Elmore "
            "delay added to the cell's. The pin row is the part of the driving cell's delay "
            "that its load adds.", 78),
        "",
        ".. list-table:: Core clock tree budget (ss, 1.60 V, 100 C)",
        "   :header-rows: 1",
        "   :widths: 14 20 8 10 10 12 12 12",
        "",
    ]
    header = ("Stage", "Cell", "Output edge", "Wire (um)", "Load (fF)", "Input slew (ns)",
              "Delay (ns)", "Arrival (ns)")
    body = [(s, c, e, f"{w:,}", f"{l:.1f}", f"{i:.3f}", f"{d:.3f}", f"{a:.3f}")
            for s, c, e, w, l, i, d, a in rows]
    for label, value in (("total", total), ("with 5% derate", total * DERATE),
                         (f"margin to {LIMIT} ns", LIMIT - total * DERATE)):
        body.append((label,) + ("",) * 6 + (f"{value:.3f}",))
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" if cell else "     -" for cell in row[1:]]
    try:
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        fail(f"cannot write {path}: {error}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
parser = argparse.ArgumentParser()
parser.add_argument("--liberty")
parser.add_argument("--rc", default=os.path.join(root, "flow", "set_rc.tcl"))
parser.add_argument("--output", default=os.path.join(root, "doc", "clock_budget.rst"))
parser.add_argument("--probe", nargs=3, action="append", metavar=("CELL", "SLEW", "LOAD"))
options = parser.parse_args()

if not options.liberty and not os.environ.get("PDK_ROOT"):
    fail("PDK_ROOT is not set and no --liberty is given")
library = Library(options.liberty or os.path.join(
    os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"))

# Single cells at a given slew (ns) and load (pF), both input edges
if options.probe:
    for cell, slew, load in options.probe:
        try:
            slew, load = float(slew), float(load)
        except ValueError:
            fail(f"probe of {cell} needs a slew and a load in numbers")
        arcs = [(arc["attrs"].get("related_pin"), pin["name"])
                for pin in library.cell(cell)["groups"] if pin["kind"] == "pin"
                for arc in pin["groups"] if arc["kind"] == "timing"]
        for (source, target), edge in [(arc, edge) for arc in arcs for edge in ("rise", "fall")]:
            edge_out, delay, transition = price(library, cell, source, target, edge, slew, load)
            print(f"{cell:10} {source} {edge:4} to {target} {edge_out:4}  "
                  f"delay {delay:.3f} ns  transition {transition:.3f} ns")
    sys.exit(0)

rows = path_rows(library, *clock_wire(options.rc))
write_table(options.output, rows, " ".join(["scripts/clock_budget.py"] + sys.argv[1:]))
total = rows[-1][-1]
print(f"clock_budget: {options.output} written, total {total:.3f} ns, "
      f"derated {total * DERATE:.3f} ns, margin {LIMIT - total * DERATE:.3f} ns")
