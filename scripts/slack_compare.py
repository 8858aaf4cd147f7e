#!/usr/bin/env python3
# ============================================================================
# slack_compare.py
# Estimated against routed setup slack by endpoint
# ============================================================================

# Usage: slack_compare.py --output FILE [--label TEXT] [--under NS]
#                         [--margin-under NS]... [--max-unmatched N]
#                         MODE ESTIMATE.tsv ROUTED.tsv [MODE ESTIMATE.tsv ROUTED.tsv]...
import argparse
import math
import re
import shlex
import sys
import textwrap

COLUMNS = ["endpoint", "slack", "check", "kind"]
KINDS = {"cell", "macro", "port"}
LISTED = 15


def fail(message):
    print(f"slack_compare: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

# A table opens with a line naming mode, layout and parasitics and the column
# names, and closes with the count of its endpoints.
def read_table(path, mode):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if lines and lines[-1] == "":
        lines.pop()
    if len(lines) < 3:
        fail(f"{path}: {len(lines)} lines, too short for a table")
    source = re.fullmatch(r"# mode (\S+), layout (\S+), parasitics (.+)", lines[0])
    if not source:
        fail(f"{path}:1: unparsed line: {lines[0]!r}")
    if source.group(1) != mode:
        fail(f"{path}: mode {source.group(1)}, where {mode} was given")
    if lines[1].split("\t") != COLUMNS:
        fail(f"{path}:2: unparsed line: {lines[1]!r}")
    count = re.fullmatch(r"# endpoints (\d+)", lines[-1])
    if not count:
        fail(f"{path}:{len(lines)}: no closing count, so the table is cut: {lines[-1]!r}")

    endpoints = {}
    for number, line in enumerate(lines[2:-1], start=3):
        fields = line.split("\t")
        try:
            name, slack, check, kind = fields
            slack = float(slack)
        except ValueError:
            fail(f"{path}:{number}: unparsed line: {line!r}")
        if not name or not check or kind not in KINDS or not math.isfinite(slack):
            fail(f"{path}:{number}: unparsed line: {line!r}")
        if name in endpoints:
            fail(f"{path}:{number}: {name} given twice")
        endpoints[name] = (slack, check, kind)
    if len(endpoints) != int(count.group(1)):
        fail(f"{path}: {len(endpoints)} endpoints where the closing line counts {count.group(1)}")
    if not endpoints:
        fail(f"{path}: no endpoint")
    return {"layout": source.group(2), "parasitics": source.group(3), "endpoints": endpoints}


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Nearest rank: the least value with at least the share at or below it
def percentile(ordered, share):
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def spread(values):
    ordered = sorted(values)
    return [len(ordered), ordered[0], percentile(ordered, 0.5), percentile(ordered, 0.9),
            percentile(ordered, 0.99), ordered[-1]]


def ns(value):
    return f"{value:+.3f}"


def list_table(caption, header, rows, indent=""):
    out = [f"{indent}.. list-table:: {caption}".rstrip(), f"{indent}   :header-rows: 1", ""]
    for row in [header] + rows:
        out.append(f"{indent}   * - {row[0]}")
        out.extend(f"{indent}     - {cell}" for cell in row[1:])
    out.append("")
    return out


def paragraph(text):
    return textwrap.wrap(text, width=79, break_on_hyphens=False) + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


# ----------------------------------------------------------------------------
# Report of one mode
# ----------------------------------------------------------------------------

def compare(number, mode, estimate, routed, arguments):
    estimated = estimate["endpoints"]
    final = routed["endpoints"]
    matched = sorted(set(estimated) & set(final))
    only_estimate = sorted(set(estimated) - set(final))
    only_routed = sorted(set(final) - set(estimated))
    if not matched:
        fail(f"{mode}: no endpoint in both tables")
    unmatched = max(len(only_estimate), len(only_routed))
    if unmatched > arguments.max_unmatched:
        fail(f"{mode}: {len(only_estimate)} endpoints only in the estimate and {len(only_routed)} only "
             f"in the routed table, over the {arguments.max_unmatched} allowed")

    difference = {name: estimated[name][0] - final[name][0] for name in matched}
    near = [name for name in matched if final[name][0] < arguments.under]
    if not near:
        fail(f"{mode}: no matched endpoint has routed slack under {arguments.under:g} ns")

    out = heading(f"{number}. {mode}", "-")
    out += paragraph("The endpoints of the two tables are counted below, in all and by check and "
                     "kind of pin (cell, SRAM macro or port), with the worst slack of each (ns).")
    rows = [["Endpoints", len(estimated), len(final)]]
    groups = sorted({value[1:] for value in list(estimated.values()) + list(final.values())})
    for check, kind in groups:
        rows.append([f"{check}, {kind}", sum(value[1:] == (check, kind) for value in estimated.values()),
                     sum(value[1:] == (check, kind) for value in final.values())])
    rows += [["Matched", len(matched), len(matched)],
             ["Only in this table", len(only_estimate), len(only_routed)],
             ["Worst slack", ns(min(value[0] for value in estimated.values())),
              ns(min(value[0] for value in final.values()))]]
    out += list_table("", ["Figure", "Estimate", "Routed"], rows)

    out += heading(f"{number}.1 Difference", "~")
    out += paragraph(f"The difference (estimate less routed, ns) is given below for every matched "
                     f"endpoint and for those with routed slack under {arguments.under:g} ns.")
    rows = []
    for label, names in [("All matched", matched), (f"Routed under {arguments.under:g} ns", near)]:
        count, *figures = spread([difference[name] for name in names])
        rows.append([label, count] + [ns(value) for value in figures])
    out += list_table("", ["Endpoints", "Count", "Min", "Median", "p90", "p99", "Max"], rows)

    out += paragraph("The margins below are the largest optimism among the endpoints under each bound, "
                     "and never less than 0.")
    out.append("::")
    out.append("")
    for bound in arguments.margin_under:
        under = [difference[name] for name in matched if final[name][0] < bound]
        if under:
            count = f"{len(under)} endpoint" + ("s" if len(under) > 1 else "")
            out.append(f"   margin that covers every endpoint with routed slack under {bound:g} ns: "
                       f"{max(0.0, max(under)):.3f} ns ({count})")
        else:
            out.append(f"   margin that covers every endpoint with routed slack under {bound:g} ns: "
                       f"none needed, no endpoint")
    out.append("")

    def rows_of(names):
        return [[f"``{name}``", final[name][1], ns(estimated[name][0]), ns(final[name][0]),
                 ns(difference[name])] for name in names]

    header = ["Endpoint", "Check", "Estimate", "Routed", "Difference"]
    optimistic = sorted(near, key=lambda name: (-difference[name], name))[:LISTED]
    out += heading(f"{number}.2 Largest optimism", "~")
    out += paragraph(f"The {len(optimistic)} endpoints with routed slack under {arguments.under:g} ns "
                     f"whose estimate is most optimistic are given below (ns).")
    out += list_table("", header, rows_of(optimistic))

    worst = sorted(matched, key=lambda name: (final[name][0], name))[:LISTED]
    out += heading(f"{number}.3 Worst routed endpoints", "~")
    out += paragraph(f"The {len(worst)} matched endpoints with the least routed slack are given "
                     f"below (ns).")
    out += list_table("", header, rows_of(worst))

    if only_estimate or only_routed:
        out += heading(f"{number}.4 Unmatched endpoints", "~")
        out += paragraph(f"Endpoints found in one table only are given below, at most {LISTED} of each "
                         f"side, with their slack (ns). They are left out of every figure above.")
        rows = []
        for side, names, table in [("estimate", only_estimate, estimated), ("routed", only_routed, final)]:
            for name in names[:LISTED]:
                rows.append([f"``{name}``", side, table[name][1], table[name][2], ns(table[name][0])])
        out += list_table("", ["Endpoint", "Table", "Check", "Kind", "Slack"], rows)

    summary = (f"{mode}: {len(matched)} matched, {len(only_estimate)}/{len(only_routed)} unmatched, "
               f"worst estimate {ns(min(value[0] for value in estimated.values()))}, "
               f"worst routed {ns(min(value[0] for value in final.values()))}")
    return out, summary


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--output", required=True)
parser.add_argument("--label", default="")
parser.add_argument("--under", type=float, default=3.0)
parser.add_argument("--margin-under", type=float, action="append")
parser.add_argument("--max-unmatched", type=int, default=20)
parser.add_argument("tables", nargs="+")
arguments = parser.parse_args()
arguments.margin_under = arguments.margin_under or [1.0, 2.0, 3.0]
if len(arguments.tables) % 3:
    fail("tables come in threes: MODE ESTIMATE.tsv ROUTED.tsv")

modes = []
for at in range(0, len(arguments.tables), 3):
    mode, estimate_path, routed_path = arguments.tables[at:at + 3]
    estimate = read_table(estimate_path, mode)
    routed = read_table(routed_path, mode)
    if not estimate["parasitics"].startswith("estimated") or not routed["parasitics"].startswith("SPEF"):
        fail(f"{mode}: the estimate table must come from an estimate and the routed one from a SPEF")
    modes.append((mode, estimate_path, estimate, routed_path, routed))

command = shlex.join(["scripts/slack_compare.py"] + sys.argv[1:])
title = "Setup slack by endpoint, estimate against routed"
if arguments.label:
    title += f", {arguments.label}"
out = [".. Generated by scripts/slack_compare.py, not edited by hand, with"]
out += ["   " + line for line in textwrap.wrap(command, width=96, break_on_hyphens=False)]
for mode, estimate_path, estimate, routed_path, routed in modes:
    out.append(f"   {mode} estimate: {estimate['layout']}, {estimate['parasitics']}")
    out.append(f"   {mode} routed: {routed['layout']}, {routed['parasitics']}")
out.append("")
out += [title, "=" * len(title), ""]
out += paragraph("Each endpoint's worst setup slack at the slow corner is taken from the placement "
                 "estimate after the tree stage and from the routed layout on the sign-off's "
                 "parasitics, in each mode. Endpoints are the data, reset and enable pins of "
                 "registers, latches and clock gates, SRAM inputs and output ports. The difference is the estimate less the routed slack, "
                 "so a positive difference is optimism of the estimate. Percentiles are taken by "
                 "nearest rank. Times are in ns.")

summaries = []
for number, (mode, estimate_path, estimate, routed_path, routed) in enumerate(modes, start=1):
    section, summary = compare(number, mode, estimate, routed, arguments)
    out += section
    summaries.append(summary)

with open(arguments.output, "w") as handle:
    handle.write("\n".join(out).rstrip("\n") + "\n")
for summary in summaries:
    print(summary)
