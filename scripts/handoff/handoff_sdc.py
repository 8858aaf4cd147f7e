# ============================================================================
# handoff_sdc.py
# Stand-alone constraints of one mode with measured clock arrivals
# ============================================================================

import argparse
import os
import re
import sys
import textwrap

from def_text import layout_id

parser = argparse.ArgumentParser()
parser.add_argument("--mode-sdc", required=True)
parser.add_argument("--arrivals", action="append", default=[])
parser.add_argument("--helper", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--default-corner", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

DIRECTORY_LINE = re.compile(r"^set (\w+) \[file dirname \[file normalize \[info script\]\]\]$")
INCLUDE_LINE = re.compile(r"^source \[file join \$(\w+) (\S+)\]$")
ARRIVAL_LINE = re.compile(r"^set (\w+) \[at_mean_arrival (\w+)\]$")
RULE = "# " + "-" * 76
BUDGET_LINE = re.compile(r"^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(\S+)\s+(.+)$")


def fail(message):
    sys.exit(f"handoff_sdc: {args.mode_sdc}: {message}")


def body(path):
    """The file's lines after its banner, with its own includes inlined."""
    with open(path) as stream:
        lines = stream.read().splitlines()
    while lines and lines[0].startswith("#"):
        lines.pop(0)
    folders, kept = {}, []
    for line in lines:
        stripped = line.strip()
        match = DIRECTORY_LINE.match(stripped)
        if match:
            folders[match.group(1)] = os.path.dirname(os.path.abspath(path))
            continue
        match = INCLUDE_LINE.match(stripped)
        if match and match.group(1) in folders:
            kept.extend(body(os.path.join(folders[match.group(1)], match.group(2))))
            continue
        kept.append(line)
    return kept


with open(args.mode_sdc) as stream:
    banner = [line for line in stream.read().splitlines()[:4] if line.startswith("#")]
subtitle = banner[2][2:] if len(banner) > 2 else ""
lines = body(args.mode_sdc)

# ----------------------------------------------------------------------------
# Measured arrivals by corner
# ----------------------------------------------------------------------------

arrivals = {}
for path in args.arrivals:
    with open(path) as stream:
        for line in stream:
            corner, clock, mean, _ = line.split()
            arrivals.setdefault(corner, {})[clock] = float(mean)
if args.default_corner not in arrivals:
    fail(f"no arrivals at the default corner {args.default_corner}")

used = sorted({match.group(2) for line in lines for match in [ARRIVAL_LINE.match(line.strip())] if match})
for corner, clocks in arrivals.items():
    missing = [clock for clock in used if clock not in clocks]
    if missing:
        fail(f"no arrival of {', '.join(missing)} at {corner}")

width = max(len(clock) for clock in used) if used else 0
table = []
for corner in arrivals:
    pairs = "  ".join(f"{clock:<{width}} {arrivals[corner][clock]:7.4f}" for clock in used)
    table.append(f"    {corner} {{{pairs}}}")
arrival_section = [
    "# Port budgets count from each clock's mean arrival at its registers, in ns,",
    "# measured on the routed trees with propagated clocks, midway between the",
    "# early and late derates. Set handoff_corner before reading this file to",
    "# take another corner's arrivals. The sign-off's constraints count from a",
    "# register near this mean, whose latency takes the derates, so their port",
    "# slacks differ from these by about 5% of the arrival.",
    "set_propagated_clock [all_clocks]",
    "",
    "if {![info exists handoff_corner]} {",
    f"    set handoff_corner {args.default_corner}",
    "}",
    "array set mean_arrival [dict get {",
    *table,
    "} $handoff_corner]",
]

# ----------------------------------------------------------------------------
# Rewrite
# ----------------------------------------------------------------------------

references, result = {}, []
for line in lines:
    stripped = line.strip()
    if stripped == f"source {args.helper}":
        # The arrivals take a section of their own ahead of the one that used the helper
        heads = [index for index in range(len(result) - 2)
                 if result[index].startswith("# ---") and result[index + 2].startswith("# ---")]
        at = heads[-1] if heads else len(result)
        result[at:at] = [RULE, "# Clock arrivals of the routed trees", RULE, ""] + arrival_section + [""]
        continue
    match = ARRIVAL_LINE.match(stripped)
    if match:
        references[match.group(1)] = match.group(2)
        continue
    match = BUDGET_LINE.match(stripped)
    if match and match.group(2) in references:
        command, name, side, budget, objects = match.groups()
        clock = references[name]
        sign = "+" if command == "set_input_delay" else "-"
        result.append(f"{command} -clock {clock} {side} [expr {{{budget} {sign} $mean_arrival({clock})}}] {objects}")
        continue
    if stripped.startswith("#"):
        result.append(line)
        continue
    if re.search(r"(^|[;\[])\s*source\b|at_mean_arrival|mean_clock_arrival|info script", stripped):
        fail(f"cannot stand alone: {stripped}")
    if re.search(r"\{\*\}\$(\w+)", stripped) and re.search(r"\{\*\}\$(\w+)", stripped).group(1) in references:
        fail(f"an arrival is used in a way this script does not rewrite: {stripped}")
    result.append(line)

if used and not any(line.startswith("array set mean_arrival") for line in result):
    fail(f"the helper is never sourced as 'source {args.helper}'")

while result and not result[0].strip():
    result.pop(0)
text = []
for line in result:
    if line.strip() or (text and text[-1].strip()):
        text.append(line.rstrip())

name = os.path.basename(args.out)
notice = textwrap.wrap(f"Generated by scripts/handoff/handoff_sdc.py from {args.mode_sdc} and the "
                       f"clock arrivals measured on layout {layout_id(args.def_file)}. Do not edit.", 76)
header = ["# " + "=" * 76, f"# {name}", f"# {subtitle}", "# " + "=" * 76]
header += [f"# {line}" for line in notice] + [""]
with open(args.out, "w") as stream:
    stream.write("\n".join(header + text).rstrip() + "\n")
print(f"handoff_sdc: {name} with the arrivals of {', '.join(used)} at {len(arrivals)} corners")
