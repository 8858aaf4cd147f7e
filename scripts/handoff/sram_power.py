# ============================================================================
# sram_power.py
# SRAM power by the specification, the workload and the analysis
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import sys
import textwrap
import tomllib

from def_text import layout_id

parser = argparse.ArgumentParser()
parser.add_argument("--spec", required=True)
parser.add_argument("--config", action="append", default=[])
parser.add_argument("--signoff-run", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"sram_power: {message}")


def run_file(*parts):
    path = os.path.join(args.signoff_run, *parts)
    if not os.path.isfile(path):
        fail(f"no {path}; run the sign-off on this layout first")
    return path


# ----------------------------------------------------------------------------
# The sign-off run must have judged this layout
# ----------------------------------------------------------------------------

with open(run_file("report.json")) as stream:
    report = json.load(stream)
digest = hashlib.sha256()
with open(args.def_file, "rb") as stream:
    for chunk in iter(lambda: stream.read(1 << 20), b""):
        digest.update(chunk)
judged = [path for path, value in report.get("inputs", {}).items()
          if path.endswith(".def") and value == digest.hexdigest()]
if not judged:
    fail(f"the sign-off run in {args.signoff_run} judged another layout than {args.def_file}")
power_check = report["checks"]["power"]
run_text = next((item["text"] for item in power_check["items"] if item["name"] == "total"), "")
run_match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", run_text)
if not run_match:
    fail(f"the power check names no run: {run_text!r}")
workload, mode, corner = run_match.groups()

# ----------------------------------------------------------------------------
# Specification and configuration
# ----------------------------------------------------------------------------

spec = {}
with open(args.spec) as stream:
    for line in stream:
        match = re.match(r"^(\S+)\s+(\d+)\s+([\d.]+) mW\s+([\d.]+) mW\s*$", line)
        if match:
            spec[match.group(1)] = (int(match.group(2)), float(match.group(3)))
if not spec:
    fail(f"no SRAM power table in {args.spec}")

macro_mw = {}
for path in args.config:
    with open(path, "rb") as stream:
        macro_mw.update(tomllib.load(stream).get("power", {}).get("macro_mw", {}))

# ----------------------------------------------------------------------------
# Workload activity, Liberty power and the figures of the IR analysis
# ----------------------------------------------------------------------------

instances = {}
with open(run_file("power", "instances.tsv")) as stream:
    columns = stream.readline().rstrip("\n").split("\t")
    for line in stream:
        row = dict(zip(columns, line.rstrip("\n").split("\t")))
        if row["cell"] in spec:
            instances[row["instance"]] = (row["cell"], float(row["total_w"]) * 1e3)

activity = {}
with open(run_file("activity", "activity.tcl")) as stream:
    for line in stream:
        match = re.match(r'^set "::so::activity\((\S+)\.(clk0|clk1|csb0|csb1|web0)\)" \{(\S+) (\S+)\}', line)
        if match and match.group(1) in instances:
            activity[(match.group(1), match.group(2))] = (float(match.group(3)), float(match.group(4)))

analysis = {}
with open(run_file("ir", "VDD.tcl")) as stream:
    for line in stream:
        if line.startswith("set ::so::watts"):
            for name, watts in re.findall(r'"([^"]+)" "([^"]+)"', line):
                if name in instances:
                    analysis[name] = float(watts) * 1e3

for name in instances:
    if name not in analysis:
        fail(f"the IR analysis gives {name} no power")
    for pin in ("clk0", "clk1", "csb0", "csb1", "web0"):
        if (name, pin) not in activity:
            fail(f"the workload gives {name}/{pin} no activity")
counted = {macro: sum(1 for cell, _ in instances.values() if cell == macro) for macro in spec}
for macro, (count, _) in spec.items():
    if counted[macro] != count:
        fail(f"the specification counts {count} of {macro}, the layout {counted[macro]}")

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

rows, totals = [], [0.0, 0.0, 0.0, 0.0]
for name in sorted(instances):
    macro, liberty = instances[name]
    clock_mhz = activity[(name, "clk0")][0] / 2 / 1e6
    selected = [100 * (1 - activity[(name, pin)][1]) for pin in ("csb0", "csb1")]
    write_low = 100 * (1 - activity[(name, "web0")][1])
    added = float(macro_mw.get(macro, 0.0))
    figures = [spec[macro][1], liberty, added, analysis[name]]
    totals = [total + figure for total, figure in zip(totals, figures)]
    rows.append([name, macro, f"{figures[0]:.2f}", f"{clock_mhz:.2f}", f"{selected[0]:.1f}",
                 f"{selected[1]:.1f}", f"{write_low:.1f}", f"{liberty:.3f}", f"{added:.2f}",
                 f"{analysis[name]:.3f}"])
rows.append(["total", "-", f"{totals[0]:.2f}", "-", "-", "-", "-", f"{totals[1]:.3f}",
             f"{totals[2]:.2f}", f"{totals[3]:.3f}"])

reported = power_check["figures"].get("macro_power_mw", {}).get("value")
notes = [
    f"Generated by scripts/handoff/sram_power.py from {args.spec}, {', '.join(args.config)} "
    f"and the sign-off run of layout {layout_id(args.def_file)}. Do not edit.",
    "",
    "spec_mw is the specification's power of each macro at 77.76 MHz. The activity is "
    f"the workload's ({workload}, mode {mode}, corner {corner}) at the macro's pins: "
    "its clock, the share of time each port is selected (csb low) and that web0 is low. "
    "liberty_mw is what the macro's typical Liberty gives at that activity. macro_mw "
    "is power.macro_mw of the sign-off configuration, which the sign-off adds to each "
    "instance, and analysis_mw is the figure that its power and IR checks used.",
]
if reported is not None:
    notes.append("")
    notes.append(f"The run's macro_power_mw is {reported:.1f} mW: the macros' Liberty "
                 f"power ({totals[1]:.1f} mW) plus power.macro_mw ({totals[2]:.1f} mW).")
if abs(totals[2] - totals[0]) < 0.01 and totals[1] > 0:
    notes.append("power.macro_mw equals the specification's whole-macro figure and is added "
                 "on top of Liberty's own power, so the analysis counts each macro twice; "
                 f"the specification's {totals[0]:.1f} mW is the intended SRAM power.")
notes.append("The macros have typical-only views, so every figure here is an estimate.")

name = os.path.basename(args.out)
header = ["# " + "=" * 76, f"# {name}", "# SRAM power of adm_slice by macro instance", "# " + "=" * 76]
for note in notes:
    header += [f"# {line}" for line in textwrap.wrap(note, 76)] if note else ["#"]
columns = ["instance", "macro", "spec_mw", "clock_mhz", "port0_selected_pct", "port1_selected_pct",
           "web0_low_pct", "liberty_mw", "macro_mw", "analysis_mw"]
with open(args.out, "w") as stream:
    stream.write("\n".join(header) + "\n")
    stream.write("\t".join(columns) + "\n")
    for row in rows:
        stream.write("\t".join(row) + "\n")
print(f"sram_power: {len(instances)} macros, {totals[0]:.1f} mW stated, {totals[3]:.1f} mW in the analysis")
