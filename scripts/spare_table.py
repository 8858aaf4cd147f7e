#!/usr/bin/env python3
# ============================================================================
# spare_table.py
# Table of the spare cell groups in a layout
# ============================================================================

# Usage: spare_table.py FINAL.def OUTPUT.rst [--lef FILE]...
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

# Kind in the instance name, cells of that kind in a group, cell type
GROUP = [
    ("inv", 2, r"inv_\d+"),
    ("nand2", 2, r"nand2_\d+"),
    ("nor2", 2, r"nor2_\d+"),
    ("mux2", 1, r"mux2_\d+"),
    ("flop", 2, r"s?dfxtp_\d+"),
    ("tie", 1, r"conb_\d+"),
]
NAME = re.compile(r"spare_(\d+)_([a-z0-9]+)_(\d+)")


def fail(message):
    print(f"spare_table: {message}", file=sys.stderr)
    sys.exit(1)


def short(master):
    return re.sub(r"^sky130_(fd|ef)_sc_hd__", "", master)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return sizes


def default_lefs():
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("PDK_ROOT is not set and no --lef was given")
    path = os.path.join(root, "sky130A", "libs.ref", "sky130_fd_sc_hd", "lef", "sky130_fd_sc_hd.lef")
    if not os.path.isfile(path):
        fail(f"LEF not found: {path}")
    return [path]


# Spare components as name, cell type, placement status and origin in um
def read_spares(path):
    units = None
    spares = []
    inside = False
    statement = []
    for line in open(path):
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[:1] == ["COMPONENTS"]:
            inside = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif inside:
            statement += words
            if statement and statement[-1] == ";":
                if len(statement) >= 3 and statement[0] == "-":
                    name = re.sub(r"\\(.)", r"\1", statement[1])
                    if name.startswith("spare_"):
                        spares.append(component(path, units, name, statement))
                statement = []
    if not inside:
        fail(f"no COMPONENTS in {path}")
    return spares


def component(path, units, name, words):
    if units is None:
        fail(f"{path} gives no UNITS before its components")
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED") and index + 4 < len(words) and words[index + 1] == "(":
            x, y = float(words[index + 2]) / units, float(words[index + 3]) / units
            return {"name": name, "master": words[2], "placed": True, "x": x, "y": y}
    return {"name": name, "master": words[2], "placed": False, "x": 0.0, "y": 0.0}


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

def check_groups(spares, sizes):
    faults = []
    groups = defaultdict(list)
    for cell in spares:
        match = NAME.fullmatch(cell["name"])
        if not match:
            faults.append(f"{cell['name']} does not name a group, kind and number")
            continue
        groups[int(match.group(1))].append((match.group(2), int(match.group(3)), cell))

    kinds = {kind: (count, cell_type) for kind, count, cell_type in GROUP}
    for group, cells in sorted(groups.items()):
        found = Counter()
        for kind, number, cell in cells:
            if kind not in kinds:
                faults.append(f"{cell['name']}: unknown kind {kind}")
                continue
            count, cell_type = kinds[kind]
            if not re.fullmatch(cell_type, short(cell["master"])):
                faults.append(f"{cell['name']} is a {short(cell['master'])}, not {cell_type}")
            if not 1 <= number <= count:
                faults.append(f"{cell['name']}: a group holds {count} {kind}")
            if not cell["placed"]:
                faults.append(f"{cell['name']} is not placed")
            if cell["master"] not in sizes:
                faults.append(f"{cell['name']}: no LEF size for {cell['master']}")
            found[kind, number] += 1
        for kind, count, _ in GROUP:
            for number in range(1, count + 1):
                if found[kind, number] == 0:
                    faults.append(f"group {group} has no spare_{group}_{kind}_{number}")
    return groups, faults


def centre(cells, sizes):
    x0 = min(cell["x"] for _, _, cell in cells)
    y0 = min(cell["y"] for _, _, cell in cells)
    x1 = max(cell["x"] + sizes[cell["master"]][0] for _, _, cell in cells)
    y1 = max(cell["y"] + sizes[cell["master"]][1] for _, _, cell in cells)
    return (x0 + x1) / 2, (y0 + y1) / 2


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def cell_text(types):
    return ", ".join(f"{count} {name}" for name, count in types.items())


def main():
    parser = argparse.ArgumentParser(description="Table of the spare cell groups in a layout")
    parser.add_argument("final", help="DEF of the final layout")
    parser.add_argument("output", help="reStructuredText file to write")
    parser.add_argument("--lef", action="append", help="cell LEF (default: the kit's)")
    args = parser.parse_args()

    if not os.path.isfile(args.final):
        fail(f"{args.final} not found")
    sizes = read_lef_sizes(args.lef or default_lefs())
    spares = read_spares(args.final)
    if not spares:
        fail(f"{args.final} holds no spare cells")
    groups, faults = check_groups(spares, sizes)
    if faults:
        for fault in faults[:20]:
            print(f"spare_table: {fault}", file=sys.stderr)
        fail(f"{len(faults)} faults in the spare cells of {args.final}")

    order = [kind for kind, _, _ in GROUP]
    rows = []
    totals = Counter()
    area = 0.0
    for group, cells in sorted(groups.items()):
        x, y = centre(cells, sizes)
        types = Counter()
        for kind, number, cell in sorted(cells, key=lambda item: (order.index(item[0]), item[1])):
            types[short(cell["master"])] += 1
            width, height = sizes[cell["master"]]
            area += width * height
        totals.update(types)
        rows.append([str(group), f"{x:.1f}", f"{y:.1f}", cell_text(types)])

    command = " ".join(["scripts/spare_table.py"] + sys.argv[1:])
    lines = [
        ".. Generated by scripts/spare_table.py, not edited by hand, with",
        f"   {command}",
        "",
        "The spare cell groups of the layout are given below. A group is numbered by its point on",
        "a grid of about 200 um, row by row from the southwest corner, and its place is the",
        "centre of its cells. The cells of group N are named ``spare_N_KIND_M``, and every",
        "input is tied to the low output of the group's own tie cell (net ``spare_N_tie_lo``).",
        "",
        ".. list-table:: Spare cell groups",
        "   :header-rows: 1",
        "   :widths: 10 15 15 60",
        "",
    ]
    for row in [["Group", "x (um)", "y (um)", "Cells"]] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {value}" for value in row[1:]]
    lines += [
        "",
        f"The layout holds {len(groups)} groups of {sum(totals.values())} spare cells "
        f"({cell_text(totals)}) in {area:,.0f} um2.",
    ]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"spare_table: {len(groups)} groups, {sum(totals.values())} cells, {area:,.0f} um2 in {args.output}")


if __name__ == "__main__":
    main()
