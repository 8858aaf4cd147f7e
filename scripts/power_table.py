#!/usr/bin/env python3
# ============================================================================
# power_table.py
# Power by cell group from the sign-off's instance power
# ============================================================================

# Usage: power_table.py --layout LABEL SYNTH.v FINAL.def --run MODE=DIR [--run MODE=DIR]...
#                       [--layout LABEL SYNTH.v FINAL.def --run MODE=DIR ...] [--limits FILE] [-o OUT.rst]
import argparse
import json
import math
import os
import re
import sys
import textwrap
import tomllib
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import size_table

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIMITS = os.path.join(PROJECT, "signoff", "adm_slice.limits.toml")
TOLERANCE_MW = 0.01


def fail(message):
    print(f"power_table: {message}", file=sys.stderr)
    sys.exit(1)


def relative(path):
    full = os.path.abspath(path)
    if full.startswith(PROJECT + os.sep):
        return os.path.relpath(full, PROJECT)
    return path


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

GROUPS = [
    "clock trunks and taps",
    "clock levels and leaves",
    "clock gates",
    "flops",
    "combinational logic",
    "repair buffers",
    "hold buffers",
    "other layout additions",
    "taps, fill and decap",
    "SRAM macros",
]

# Size-table kinds by group: kind name, group and row. A kind that is not
# listed here stops the table, so a new kind is placed on purpose.
KIND_GROUPS = [
    (r"clock trunks and taps", "clock trunks and taps", "trunks and taps"),
    (r"clock balance delay cells", "clock trunks and taps", "balance delay cells"),
    (r"clock buffers of the mux arm flops", "clock trunks and taps", "arm flop clock buffers"),
    (r"clock tree buffers", "clock trunks and taps", "arm flop clock buffers"),
    (r"clock levels and leaves", "clock levels and leaves", "levels and leaves"),
    (r"clock gate copies", "clock gates", "copies"),
    (r"scan lockup latches", "flops", "scan lockup latches"),
    (r"fanout, slew and capacitance repair buffers", "repair buffers", "fanout, slew and capacitance"),
    (r"rebuffering buffers and inverters", "repair buffers", "rebuffering"),
    (r"timing repair gates of rebuilt or cloned logic", "repair buffers", "rebuilt and cloned gates"),
    (r"hold buffers", "hold buffers", "hold buffers"),
    (r"port buffers", "other layout additions", "port buffers"),
    (r"SRAM output buffers", "other layout additions", "SRAM output buffers"),
    (r"scan input buffers", "other layout additions", "scan buffers and gates"),
    (r"scan output gates and buffers", "other layout additions", "scan buffers and gates"),
    (r"tie cells", "other layout additions", "tie cells"),
    (r"antenna repeaters and open-output gates", "other layout additions", "antenna repeaters and gates"),
    (r"antenna diodes", "other layout additions", "antenna diodes"),
    (r"spare\b.*", "other layout additions", "spare cells"),
    (r"taps", "taps, fill and decap", "taps"),
    (r"fill", "taps, fill and decap", "fill"),
    (r"decap", "taps, fill and decap", "decap"),
]

# Kit cells that the clock muxes instantiate by name. The anonymous gates of
# the muxes only set the arms and count as logic.
CLOCK_MUX = re.compile(r"u_(core|line|reg)_ck/(u_gate_\w+|u_merge|u_select|(\w+\[\d+\]\.)?u_delay)")


def classify(name, master, synthesized):
    if size_table.MACRO.match(master):
        return "SRAM macros", "SRAM macros"
    if name in synthesized:
        if size_table.CLOCK_GATE.match(master):
            return "clock gates", "synthesized gates"
        if size_table.SEQUENTIAL.match(master):
            return "flops", "synthesized flops"
        if CLOCK_MUX.fullmatch(name):
            return "clock trunks and taps", "clock mux gates"
        return "combinational logic", "combinational logic"
    kinds = size_table.kind_of({"name": name, "master": master})
    if len(kinds) != 1:
        reason = "no size-table kind" if not kinds else "size-table kinds " + ", ".join(kinds)
        return None, reason
    for pattern, group, row in KIND_GROUPS:
        if re.fullmatch(pattern, kinds[0]):
            if size_table.CLOCK_GATE.match(master) and group != "clock gates":
                return None, f"clock gate in kind {kinds[0]!r}"
            return group, row
    return None, f"size-table kind {kinds[0]!r}, which no group takes (add it to KIND_GROUPS)"


def synthesized_names(path):
    return {cell["name"] for cell in size_table.flatten(size_table.read_verilog(path), {})}


def read_layout(label, synth, final):
    for path in [synth, final]:
        if not os.path.isfile(path):
            fail(f"{path} not found")
    synthesized = synthesized_names(synth)
    cells = {cell["name"]: cell["master"] for cell in size_table.read_def(final)}
    rows = {}
    unplaced = []
    for name, master in cells.items():
        group, row = classify(name, master, synthesized)
        if group is None:
            unplaced.append(f"{name} ({master}): {row}")
        rows[name] = (group, row)
    if unplaced:
        for line in unplaced[:20]:
            print(f"power_table: cannot place {line}", file=sys.stderr)
        fail(f"{len(unplaced)} cells of {final} fall into no group")
    return {"label": label, "synth": synth, "final": final, "cells": cells, "rows": rows, "runs": []}


# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------

def read_limits(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    with open(path, "rb") as handle:
        stated = tomllib.load(handle).get("power", {}).get("macro_mw")
    if not stated:
        fail(f"{path} states no [power.macro_mw]")
    return stated


def read_report(path, mode):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    report = json.load(open(path))
    check = report.get("checks", {}).get("power")
    if not check:
        fail(f"{path} holds no power check")
    total = next((item["text"] for item in check.get("items", []) if item.get("name") == "total"), None)
    if total is None:
        fail(f"{path}: the power check has no item 'total'")
    found = re.search(r"\bmode (\S+?),", total)
    if not found or found.group(1) != mode:
        fail(f"{path}: the power check states {total!r}, not the mode {mode}")
    workload = re.search(r"\brun (\S+?),", total)
    corner = re.search(r"\bcorner (\S+)", total)
    figures = report.get("figures", {})
    for key in ["power_mw", "macro_power_mw"]:
        if key not in figures:
            fail(f"{path} has no figure {key}")
    return {"power_mw": figures["power_mw"], "macro_power_mw": figures["macro_power_mw"], "figures": figures,
            "workload": workload.group(1) if workload else "unstated",
            "corner": corner.group(1) if corner else "unstated"}


# Sums by row of the layout in watts: cells, internal, switching, leakage, total
def read_run(layout, mode, folder, stated):
    table = os.path.join(folder, "power", "instances.tsv")
    if not os.path.isfile(table):
        fail(f"{table} not found")
    report = read_report(os.path.join(folder, "report.json"), mode)

    sums = defaultdict(lambda: [0, [], [], [], []])
    seen = set()
    macros = defaultdict(int)
    with open(table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{table}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{table}:{number}: expected 6 columns")
            name, master = fields[0], fields[1]
            if name in seen:
                fail(f"{table}:{number}: {name} is given twice")
            seen.add(name)
            if layout["cells"].get(name) != master:
                fail(f"{table}:{number}: {name} ({master}) is not a cell of {layout['final']}")
            values = sums[layout["rows"][name]]
            values[0] += 1
            for index in range(4):
                values[index + 1].append(float(fields[index + 2]))
            if size_table.MACRO.match(master):
                macros[master] += 1
    if len(seen) != len(layout["cells"]):
        fail(f"{table} holds {len(seen):,} of the {len(layout['cells']):,} cells of {layout['final']}")

    rows = {key: [values[0]] + [math.fsum(parts) * 1e3 for parts in values[1:]] for key, values in sums.items()}
    missing = [master for master in macros if master not in stated]
    if missing:
        fail(f"no stated power for {' '.join(missing)}")
    stated_mw = sum(stated[master] * count for master, count in macros.items())

    # Sums against the report
    liberty_mw = sum(rows[key][4] for key in rows if key[0] == "SRAM macros")
    total_mw = sum(values[4] for values in rows.values()) + stated_mw
    sram_mw = liberty_mw + stated_mw
    for label, ours, theirs in [("power_mw", total_mw, report["power_mw"]),
                                ("macro_power_mw", sram_mw, report["macro_power_mw"])]:
        if abs(ours - theirs) > TOLERANCE_MW:
            fail(f"{mode}: the table sums to {label} {ours:.3f} mW and {folder}/report.json states "
                 f"{theirs:.3f} mW, {ours - theirs:+.3f} mW apart (at most {TOLERANCE_MW})")
    return {"mode": mode, "folder": folder, "rows": rows, "macros": sum(macros.values()),
            "stated_mw": stated_mw, "sram_mw": sram_mw, "total_mw": total_mw, **report}


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def milliwatts(value, places=3):
    text = f"{value:,.{places}f}"
    return text.lstrip("-") if float(text.replace(",", "")) == 0 else text


def signed(value, places=3):
    text = f"{value:+,.{places}f}"
    return "0." + "0" * places if float(text.replace(",", "")) == 0 else text


# Internal, switching, leakage and total, leakage with one more place
def power_cells(values):
    return ["" if value is None else milliwatts(value, 4 if index == 2 else 3)
            for index, value in enumerate(values)]


def list_table(caption, widths, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {value}" for value in row[1:]]
    return "\n".join(lines) + "\n"


# Rows of a group in table order: synthesized rows, then the kinds as listed
def row_order(layouts):
    order = ["synthesized gates", "synthesized flops", "combinational logic", "SRAM macros",
             "trunks and taps", "balance delay cells", "clock mux gates"]
    for _, _, row in KIND_GROUPS:
        if row not in order:
            order.append(row)
    present = defaultdict(set)
    for layout in layouts:
        for group, row in layout["rows"].values():
            present[group].add(row)
    return {group: [row for row in order if row in present[group]] for group in GROUPS}


def group_sums(run, group):
    sums = [0, 0.0, 0.0, 0.0, 0.0]
    for (name, _), values in run["rows"].items():
        if name == group:
            sums = [total + value for total, value in zip(sums, values)]
    return sums


# Label, cells and per run the internal, switching, leakage and total power
def summary_rows(runs):
    def parts(run, keep):
        return [sum(values[index] for (group, _), values in run["rows"].items() if keep(group))
                for index in range(1, 4)]

    sram = [parts(run, lambda group: group == "SRAM macros") + [run["sram_mw"]] for run in runs]
    standard = [parts(run, lambda group: group != "SRAM macros") + [run["total_mw"] - run["sram_mw"]]
                for run in runs]
    total = [parts(run, lambda group: True) + [run["total_mw"]] for run in runs]
    report = [[run["figures"].get(key) for key in ["internal_power_mw", "switching_power_mw",
                                                   "leakage_power_mw", "power_mw"]] for run in runs]
    return [
        ("stated SRAM power", runs[0]["macros"], [[None, None, None, run["stated_mw"]] for run in runs]),
        ("SRAMs as the sign-off counts them", runs[0]["macros"], sram),
        ("standard cells", None, standard),
        ("total", None, total),
        ("figures of the sign-off report", None, report),
    ]


def layout_table(layout, order):
    runs = layout["runs"]
    header = ["Group", "Cells"]
    for run in runs:
        header += [f"{run['mode']} internal", f"{run['mode']} switching", f"{run['mode']} leakage",
                   f"{run['mode']} total"]
    rows = []
    for group in GROUPS:
        sums = [group_sums(run, group) for run in runs]
        line = [group, f"{sums[0][0]:,}"]
        for values in sums:
            line += power_cells(values[1:])
        rows.append(line)
        if len(order[group]) < 2:
            continue
        for name in order[group]:
            values = [run["rows"].get((group, name), [0, 0.0, 0.0, 0.0, 0.0]) for run in runs]
            line = [f"of which {name}", f"{values[0][0]:,}"]
            for parts in values:
                line += power_cells(parts[1:])
            rows.append(line)
    for label, cells, values in summary_rows(runs):
        line = [label, "" if cells is None else f"{cells:,}"]
        for parts in values:
            line += power_cells(parts)
        rows.append(line)
    widths = [24, 8] + [68 // (4 * len(runs))] * (4 * len(runs))
    return list_table(f"Power of {layout['label']} by group (mW)", widths, header, rows)


def change_rows(before, after):
    def totals(run):
        values = [(group, group_sums(run, group)[4]) for group in GROUPS]
        values.append(("stated SRAM power", run["stated_mw"]))
        values.append(("SRAMs as the sign-off counts them", run["sram_mw"]))
        values.append(("standard cells", run["total_mw"] - run["sram_mw"]))
        values.append(("total", run["total_mw"]))
        return values

    rows = []
    for (label, old), (_, new) in zip(totals(before), totals(after)):
        percent = f"{100 * (new - old) / old:+.1f}" if abs(old) > 1e-9 else "n/a"
        rows.append([label, milliwatts(old), milliwatts(new), signed(new - old), percent])
    return rows


def paragraph(text):
    return size_table.paragraph(text)


def document(layouts, limits, command):
    order = row_order(layouts)
    labels = " and ".join(layout["label"] for layout in layouts)
    lines = textwrap.wrap(f"Generated by scripts/power_table.py, not edited by hand, with {command}, "
                          f"and the stated SRAM power of {relative(limits)}", width=75, break_on_hyphens=False)
    out = [".. " + "\n   ".join(lines) + "\n"]
    title = f"Power of {labels} by cell group"
    out.append(f"{title}\n{'=' * len(title)}\n")
    out.append(paragraph(
        "Power is the sign-off's own power of every leaf instance, summed by group in mW. A cell whose "
        "name is in the synthesized netlist is synthesized, and the other cells are placed in groups "
        "by the kinds of the size table. The clock mux gates are the kit cells that u_core_ck, "
        "u_line_ck and u_reg_ck instantiate by name (u_gate_*, u_merge, u_select and u_delay). Their "
        "anonymous gates only set the arms, so they count as combinational logic. Flops include the "
        "scan lockup latches."))
    out.append(paragraph(
        "The SRAM macros are given with their Liberty power. The sign-off adds the power stated in "
        "[power.macro_mw] once per macro, and the SRAMs as it counts them are the sum of both. The "
        f"standard cells are the total less the SRAMs. Every total matches power_mw of its report "
        f"within {TOLERANCE_MW} mW, or the table is not written."))

    for index, layout in enumerate(layouts, 1):
        heading = f"{index}. {layout['label']}"
        out.append(f"{heading}\n{'-' * len(heading)}\n")
        runs = [f"{run['mode']} (the run {run['workload']} at {run['corner']})" for run in layout["runs"]]
        runs = runs[0] if len(runs) == 1 else ", ".join(runs[:-1]) + " and " + runs[-1]
        out.append(paragraph(f"The power of each group of {layout['label']} is given below for {runs}. "
                             f"Only the total of the SRAMs as the sign-off counts them holds the stated "
                             f"power, which has no parts."))
        out.append(layout_table(layout, order))
        apart = [f"{signed(run['total_mw'] - run['power_mw'], 4)} mW in {run['mode']}" for run in layout["runs"]]
        out.append(paragraph(f"The total less power_mw of the report is {' and '.join(apart)}, "
                             f"within the {TOLERANCE_MW} mW allowed."))

    if len(layouts) == 2:
        before, after = layouts
        heading = f"{len(layouts) + 1}. {before['label']} against {after['label']}"
        out.append(f"{heading}\n{'-' * len(heading)}\n")
        modes = [run["mode"] for run in before["runs"] if run["mode"] in {r["mode"] for r in after["runs"]}]
        if not modes:
            fail("the two layouts share no mode")
        for mode in modes:
            old = next(run for run in before["runs"] if run["mode"] == mode)
            new = next(run for run in after["runs"] if run["mode"] == mode)
            out.append(paragraph(f"The change of each group in {mode} is given below, in mW and in "
                                 f"percent of {before['label']}."))
            out.append(list_table(f"Power change in {mode} (mW)", [40, 15, 15, 15, 15],
                                  ["Group", before["label"], after["label"], "Change", "Change (%)"],
                                  change_rows(old, new)))
    return "\n".join(out) + "\n"


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

class Layout(argparse.Action):
    def __call__(self, parser, namespace, values, option_string=None):
        namespace.layouts.append({"args": values, "runs": []})


class Run(argparse.Action):
    def __call__(self, parser, namespace, value, option_string=None):
        if not namespace.layouts:
            parser.error("--run must follow its --layout")
        mode, _, folder = value.partition("=")
        if not mode or not folder:
            parser.error(f"--run {value}: expected MODE=DIR")
        namespace.layouts[-1]["runs"].append((mode, folder))


def main():
    parser = argparse.ArgumentParser(description="Power by cell group from the sign-off's instance power")
    parser.add_argument("--layout", action=Layout, nargs=3, metavar=("LABEL", "SYNTH.v", "FINAL.def"),
                        help="layout, its synthesized netlist and final DEF; the --run options that follow "
                             "belong to it")
    parser.add_argument("--run", action=Run, metavar="MODE=DIR", help="sign-off power run of the layout")
    parser.add_argument("--limits", default=LIMITS, help="limits file with [power.macro_mw]")
    parser.add_argument("-o", "--output", help="reStructuredText file (default: standard output)")
    parser.add_argument("--most-mw", type=float, metavar="MW",
                        help="judge the last layout's standard-cell power in stm16 against this ceiling "
                             "and print one PASS or FAIL line")
    parser.set_defaults(layouts=[])
    args = parser.parse_args()
    if not args.layouts or len(args.layouts) > 2:
        parser.error("give one layout, or two to compare")
    for entry in args.layouts:
        if not entry["runs"]:
            parser.error(f"layout {entry['args'][0]} has no --run")

    stated = read_limits(args.limits)
    layouts = []
    for entry in args.layouts:
        layout = read_layout(*entry["args"])
        for mode, folder in entry["runs"]:
            layout["runs"].append(read_run(layout, mode, folder, stated))
            print(f"power_table: {layout['label']} {mode}: {layout['runs'][-1]['total_mw']:.3f} mW, "
                  f"report {layout['runs'][-1]['power_mw']:.3f} mW", file=sys.stderr)
        layouts.append(layout)

    words = []
    for word in sys.argv[1:]:
        mode, equals, folder = word.partition("=")
        if equals and os.path.exists(folder):
            words.append(f"{mode}={relative(folder)}")
        else:
            words.append(relative(word) if os.path.exists(word) else word)
    text = document(layouts, args.limits, " ".join(["scripts/power_table.py"] + words))
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    else:
        print(text, end="")

    # Target of the recovery: standard cells in stm16
    if args.most_mw is not None:
        last = layouts[-1]
        runs = [run for run in last["runs"] if run["mode"] == "stm16"]
        if not runs:
            fail(f"{last['label']} has no stm16 run to judge")
        standard = runs[0]["total_mw"] - runs[0]["sram_mw"]
        verdict = "PASS" if standard <= args.most_mw else "FAIL"
        print(f"{verdict}  standard_cells     {last['label']} {standard:.3f} mW in stm16 "
              f"(at most {args.most_mw:.3f} mW)")
        if verdict == "FAIL":
            sys.exit(1)


if __name__ == "__main__":
    main()
