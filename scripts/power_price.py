#!/usr/bin/env python3
# ============================================================================
# power_price.py
# Approximate power of proposed cell changes
# ============================================================================

# Usage: power_price.py SYNTH.v CHANGES.tsv --run MODE=DIR [--run MODE=DIR]... [--liberty FILE] [--detail FILE]
#
# CHANGES.tsv holds "instance<TAB>new_cell" per line, new_cell "-" for a
# removed buffer or inverter.
import argparse
import bisect
import os
import re
import sys
import textwrap
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_table

KIT = "sky130_fd_sc_hd__"


def fail(message):
    print(f"power_price: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced braces in the Liberty file")


def groups(text, pattern):
    for match in re.finditer(pattern, text):
        yield match, text[match.start():group_end(text, match.start())]


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", text)]


def attribute(text, name):
    match = re.search(r"(?m)^\s*" + name + r"\s*:\s*([^;]+);", text)
    return match.group(1).strip().strip('"') if match else None


def read_table(text, templates):
    name = re.match(r"\s*\w+\s*\(\s*\"?([\w]*)\"?\s*\)", text).group(1)
    index = {}
    for axis in ["index_1", "index_2"]:
        match = re.search(axis + r"\s*\(\s*\"([^\"]*)\"", text)
        if match:
            index[axis] = numbers(match.group(1))
    values = numbers(re.search(r"values\s*\((.*?)\)\s*;", text, re.S).group(1))
    variables = templates.get(name, ["input_transition_time", "total_output_net_capacitance"])
    axes = [(variables[position], index[axis]) for position, axis in enumerate(["index_1", "index_2"])
            if axis in index]
    return {"axes": axes, "values": values}


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
    lower = upper - 1
    return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])


# Energy of a table at a point, linear between and beyond its indices
def look_up(table, point):
    axes = table["axes"]
    values = table["values"]
    if not axes:
        return values[0]
    where = [point.get(variable, axis[len(axis) // 2]) for variable, axis in axes]
    if len(axes) == 1:
        lower, upper, fraction = interpolate(axes[0][1], where[0])
        return values[lower] + fraction * (values[upper] - values[lower])
    (_, rows), (_, columns) = axes
    row_low, row_high, row_fraction = interpolate(rows, where[0])
    column_low, column_high, column_fraction = interpolate(columns, where[1])

    def at(row, column):
        return values[row * len(columns) + column]

    low = at(row_low, column_low) + column_fraction * (at(row_low, column_high) - at(row_low, column_low))
    high = at(row_high, column_low) + column_fraction * (at(row_high, column_high) - at(row_high, column_low))
    return low + row_fraction * (high - low)


def read_liberty(path, wanted):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    text = open(path).read()
    library = {"voltage": float(attribute(text, "nom_voltage")), "cells": {}}
    unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*\"?(\w+)\"?\s*\)", text)
    scale = {"ff": 1e-15, "pf": 1e-12}.get(unit.group(2).lower())
    if scale is None:
        fail(f"{path}: cannot read capacitive_load_unit")
    library["farad"] = float(unit.group(1)) * scale

    templates = {}
    for match, body in groups(text, r"power_lut_template\s*\(\s*\"?(\w+)\"?\s*\)\s*\{"):
        templates[match.group(1)] = [attribute(body, f"variable_{number}") for number in (1, 2)]

    for name in wanted:
        start = text.find(f'cell ("{name}")')
        if start < 0:
            fail(f"{name} is not in {path}")
        body = text[start:group_end(text, start)]
        # The test_cell group of a scan flop repeats its pins without loads
        for _, test in list(groups(body, r"test_cell\s*\(\s*\)\s*\{")):
            body = body.replace(test, "")
        cell = {"leakage": float(attribute(body, "cell_leakage_power") or 0.0), "inputs": {}, "arcs": []}
        for match, pin in groups(body, r"(?<![\w])pin\s*\(\s*\"([^\"]+)\"\s*\)\s*\{"):
            if attribute(pin, "direction") == "input":
                capacitance = [float(value) for value in (attribute(pin, "capacitance"),
                                                          attribute(pin, "rise_capacitance"),
                                                          attribute(pin, "fall_capacitance")) if value]
                cell["inputs"][match.group(1)] = max(capacitance) * library["farad"]
            for _, power in groups(pin, r"internal_power\s*\(\s*\)\s*\{"):
                tables = [read_table(table, templates)
                          for _, table in groups(power, r"(rise|fall)_power\s*\([^)]*\)\s*\{")]
                if tables:
                    cell["arcs"].append(tables)
        library["cells"][name] = cell
    return library


# The middle point of the first table that has a load, or of any table
def middle_point(cell):
    point = {}
    tables = sorted((table for arc in cell["arcs"] for table in arc), key=lambda table: -len(table["axes"]))
    for table in tables:
        for variable, axis in table["axes"]:
            point.setdefault(variable, axis[len(axis) // 2])
    return point


def energy(cell, point):
    if not cell["arcs"]:
        return 0.0
    arcs = [sum(look_up(table, point) for table in arc) / len(arc) for arc in cell["arcs"]]
    return sum(arcs) / len(arcs)


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def activity_file(folder):
    own = os.path.join(folder, "activity", "activity.tcl")
    if os.path.isfile(own):
        return own
    script = os.path.join(folder, "power", "power.tcl")
    if os.path.isfile(script):
        match = re.search(r"set ::so::annotate \"([^\"]+)\"", open(script).read())
        if match and os.path.isfile(match.group(1)):
            return match.group(1)
    fail(f"no activity file for {folder}: neither activity/activity.tcl nor the one power/power.tcl reads")


# Transitions per second of the named pins, "instance.PIN" with the
# hierarchy joined by '.' as the activity file names them
def read_activity(path, wanted):
    found = {}
    line = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    for text in open(path):
        match = line.match(text)
        if match:
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            if name in wanted:
                found[name] = float(match.group(2))
    return found


def read_instances(folder, wanted):
    table = os.path.join(folder, "power", "instances.tsv")
    if not os.path.isfile(table):
        fail(f"{table} not found")
    found = {}
    with open(table) as handle:
        handle.readline()
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] in wanted:
                found[fields[0]] = {"cell": fields[1], "internal": float(fields[2]),
                                    "switching": float(fields[3]), "leakage": float(fields[4])}
    return found


def read_changes(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    changes = {}
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split("\t")
        if len(fields) != 2:
            fail(f"{path}:{number}: expected instance<TAB>new_cell")
        name, cell = fields[0].strip(), fields[1].strip()
        if name in changes:
            fail(f"{path}:{number}: {name} is changed twice")
        changes[name] = None if cell == "-" else (cell if cell.startswith(KIT) else KIT + cell)
    if not changes:
        fail(f"{path} holds no change")
    return changes


# ----------------------------------------------------------------------------
# Pricing
# ----------------------------------------------------------------------------

def price(name, old, new, measured, library, activity):
    old_cell = library["cells"][old]
    volts = library["voltage"]

    def switching(pin, capacitance):
        key = name.replace("/", ".") + "." + pin
        if key not in activity:
            fail(f"no activity for the pin {key}")
        return 0.5 * capacitance * volts * volts * activity[key]

    if new is None:
        if len(old_cell["inputs"]) != 1:
            fail(f"{name} ({old}) is removed, but only buffers and inverters can be")
        pin, capacitance = next(iter(old_cell["inputs"].items()))
        return [-measured["internal"], -switching(pin, capacitance), -measured["leakage"]]

    new_cell = library["cells"][new]
    point = middle_point(old_cell)
    before = energy(old_cell, point)
    if before <= 0.0:
        fail(f"{old} has no positive internal energy at its middle table point")
    internal = measured["internal"] * (energy(new_cell, point) / before - 1.0)
    leakage = measured["leakage"] * (new_cell["leakage"] / old_cell["leakage"] - 1.0) if old_cell["leakage"] else 0.0
    pins = set(old_cell["inputs"]) | set(new_cell["inputs"])
    change = sum(switching(pin, new_cell["inputs"].get(pin, 0.0) - old_cell["inputs"].get(pin, 0.0))
                 for pin in sorted(pins))
    return [internal, change, leakage]


def main():
    parser = argparse.ArgumentParser(description="Approximate power of proposed cell changes")
    parser.add_argument("synth", help="synthesized netlist of the layout")
    parser.add_argument("changes", help="instance<TAB>new_cell per line, new_cell '-' for a removal")
    parser.add_argument("--run", action="append", required=True, metavar="MODE=DIR",
                        help="sign-off power run to price against")
    parser.add_argument("--liberty", help="Liberty file (default: the kit's tt_025C_1v80)")
    parser.add_argument("--detail", help="write the price of every change to this TSV")
    args = parser.parse_args()

    liberty = args.liberty
    if not liberty:
        root = os.environ.get("PDK_ROOT")
        if not root:
            fail("PDK_ROOT is not set and no --liberty was given")
        liberty = os.path.join(root, "sky130A", "libs.ref", "sky130_fd_sc_hd", "lib",
                               "sky130_fd_sc_hd__tt_025C_1v80.lib")
    changes = read_changes(args.changes)
    if not os.path.isfile(args.synth):
        fail(f"{args.synth} not found")
    synthesized = power_table.synthesized_names(args.synth)

    runs = []
    for run in args.run:
        mode, _, folder = run.partition("=")
        if not mode or not folder:
            fail(f"--run {run}: expected MODE=DIR")
        measured = read_instances(folder, changes)
        missing = sorted(set(changes) - set(measured))
        if missing:
            fail(f"{len(missing)} changed instances are not in {folder}, first {missing[0]}")
        runs.append((mode, folder, measured))

    # Liberty cells and input pins
    masters = {name: runs[0][2][name]["cell"] for name in changes}
    cells = sorted({cell for cell in list(masters.values()) + list(changes.values()) if cell})
    library = read_liberty(liberty, cells)

    detail = []
    print(textwrap.fill(
        "Approximate power change of the proposed cells, in mW. A resize scales the measured internal "
        "power by the ratio of Liberty internal energy, averaged over the arcs at the old cell's middle "
        "table point, and the measured leakage by the ratio of cell leakage. Switching changes by "
        "1/2 C V^2 times each input pin's transitions per second, for the change in its capacitance. "
        "A removed buffer loses its internal power, leakage and input load, and its own load is taken "
        "to move to its driver unchanged.", width=100) + "\n")
    for mode, folder, measured in runs:
        activity_path = activity_file(folder)
        pins = {name.replace("/", ".") + "." + pin for name in changes
                for cell in (masters[name], changes[name]) if cell
                for pin in library["cells"][cell]["inputs"]}
        activity = read_activity(activity_path, pins)
        totals = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        for name, new in changes.items():
            old = masters[name]
            if measured[name]["cell"] != old:
                fail(f"{name} is {measured[name]['cell']} in {folder} and {old} in {runs[0][1]}")
            group, row = power_table.classify(name, old, synthesized)
            if group is None:
                fail(f"cannot place {name} ({old}): {row}")
            internal, switching, leakage = price(name, old, new, measured[name], library, activity)
            entry = totals[group]
            entry[0] += 1
            entry[1] += internal * 1e3
            entry[2] += switching * 1e3
            entry[3] += leakage * 1e3
            detail.append([mode, name, old, new or "-", group] +
                          [f"{value * 1e3:.6f}" for value in (internal, switching, leakage,
                                                               internal + switching + leakage)])

        print(f"{mode}, measured in {folder}, activity of {activity_path}")
        print(f"  {'group':<28}{'changes':>8}{'internal':>11}{'switching':>11}{'leakage':>11}{'total':>11}")
        overall = [0, 0.0, 0.0, 0.0]
        for group in power_table.GROUPS:
            if group not in totals:
                continue
            entry = totals[group]
            overall = [total + value for total, value in zip(overall, entry)]
            print(f"  {group:<28}{entry[0]:>8}{entry[1]:>+11.4f}{entry[2]:>+11.4f}{entry[3]:>+11.5f}"
                  f"{sum(entry[1:]):>+11.4f}")
        print(f"  {'total':<28}{overall[0]:>8}{overall[1]:>+11.4f}{overall[2]:>+11.4f}{overall[3]:>+11.5f}"
              f"{sum(overall[1:]):>+11.4f}\n")

    if args.detail:
        with open(args.detail, "w") as handle:
            handle.write("mode\tinstance\tcell\tnew_cell\tgroup\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
            for row in detail:
                handle.write("\t".join(row) + "\n")


if __name__ == "__main__":
    main()
