#!/bin/bash
# ============================================================================
# eqcheck.sh
# Equivalence of the placed netlist against the RTL
# ============================================================================

# Usage: tools/eqcheck.sh NETLIST STAGES_DIR WORK_DIR THREADS LIBERTY... -- RTL...
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real folder with its inputs one folder below.
set -eo pipefail

netlist=$(readlink -f "$1")
stages=$(readlink -f "$2")
work=$(readlink -m "$3")
threads=$4
shift 4
libraries=()
while [ "$1" != "--" ]; do
    libraries+=("$(readlink -f "$1")")
    shift
done
shift
rtl=("$@")

rm -rf "$work"
mkdir -p "$work/inputs"
cp -r "$stages" "$work/inputs/stages"

# Reference and netlist both lose the scan outputs, whose chains the RTL
# does not hold. Every array read of the RTL stays in range, so an x of the
# reference is not a don't-care (golden_x: free) and the netlist must match
# it whatever value the x holds.
library_args=()
for library in "${libraries[@]}"; do
    library_args+=(--lib "$library")
done
gatesyn ref --top adm_slice "${library_args[@]}" --remove-port scan_out \
    --findings "$work/inputs/findings.txt" -o "$work/inputs/ref.v" "${rtl[@]}"
python3 scripts/strip_ports.py "$netlist" "$work/inputs/adm_slice.v" adm_slice scan_out

liberty_list=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/adm_slice.v', 'inputs/ref.v.boxes']
verilog_design1_top: 'adm_slice'
verilog_design2_top: 'adm_slice'
liberty_files: [${liberty_list%, }]
mode: replace
golden_x: free
unset_registers: chosen_after_reset
coarse_cells: true
clock: [sys78_clk, bp19_clk, rx78_clk, rx19_clk, reg_clk, scan_clk]
hints: ['inputs/stages']
control_rule: off
constants: {scan_en: 0}
reset: {core_rst_n: 0, line_rst_n: 0, reg_rst_n: 0}
reset_cycles: 4
budget_wall_s: 1800
threads: $threads
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml
