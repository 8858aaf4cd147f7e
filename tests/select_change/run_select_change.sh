#!/bin/sh
# ============================================================================
# run_select_change.sh
# Select-change test runner for the clock muxes
# ============================================================================
#
# Usage: run_select_change.sh [--broken] [FILELIST]
#
# FILELIST names the mux sources (RTL or netlist), one path a line. Without
# it the RTL is used and the deliberately broken mux is run afterwards, which
# must fail. The simulator is reached through the hook in SIM_HOOK, called as
#   SIM_HOOK TOP SOURCES_F LOG [+PLUSARG ...]
# and returning the simulator's exit status.

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
hook=${SIM_HOOK:-$root/tools/sim_run.sh}
work=${WORK_DIR:-$root/build/select_change}
seed=${SEED:-1}
models=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

if [ ! -x "$hook" ]; then
    echo "select-change: simulator hook $hook not found" >&2
    exit 2
fi

mkdir -p "$work"

# ----------------------------------------------------------------------------
# One mux configuration: name, file list, periods
# ----------------------------------------------------------------------------

run_case() {
    label=$1
    list=$2
    mux=$3
    period_a=$4
    period_b=$5

    dir=$work/$label
    mkdir -p "$dir"
    {
        echo "+define+FUNCTIONAL"
        echo "+define+UNIT_DELAY=#1"
        echo "$models/primitives.v"
        echo "$models/sky130_fd_sc_hd.v"
        sed -e 's/#.*//' -e '/^[[:space:]]*$/d' "$list" | while read -r file; do
            case $file in
                /*) echo "$file" ;;
                *)  echo "$root/$file" ;;
            esac
        done
        echo "$here/tb_select_change.sv"
    } > "$dir/sources_$mux.f"

    (cd "$dir" && "$hook" tb_select_change "sources_$mux.f" "sim_$mux.log" \
        +mux=$mux +period_a=$period_a +period_b=$period_b +seed=$seed +switches=1000)
    status=$?

    grep -E "^(SELECT-CHANGE|$mux mux:)" "$dir/sim_$mux.log"
    if [ $status -eq 0 ] && grep -q "^SELECT-CHANGE PASS $mux" "$dir/sim_$mux.log"; then
        return 0
    fi
    return 1
}

# Core mux: sys78_clk and bp19_clk. Line mux: rx78_clk and rx19_clk at +20 ppm.
run_list() {
    label=$1
    list=$2
    result=0
    run_case "$label" "$list" core 12.860 51.440 || result=1
    run_case "$label" "$list" line 12.859 51.438 || result=1
    return $result
}

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

rtl_list=$work/rtl.list
printf '%s\n' rtl/adm_clk_mux.v rtl/adm_sync.v rtl/adm_reset_sync.v > "$rtl_list"
broken_list=$work/broken.list
printf '%s\n' tests/cases/broken_clk_mux.v rtl/adm_sync.v rtl/adm_reset_sync.v > "$broken_list"

broken_only=0
if [ "${1:-}" = "--broken" ]; then
    broken_only=1
    shift
fi

if [ $# -gt 0 ]; then
    run_list given "$1" || { echo "select-change: FAIL on $1"; exit 1; }
    echo "select-change: PASS on $1"
    exit 0
fi

if [ $broken_only -eq 0 ]; then
    run_list rtl "$rtl_list" || { echo "select-change: FAIL on the RTL"; exit 1; }
    echo "select-change: PASS on the RTL"
fi

# The broken mux must be caught
if run_list broken "$broken_list"; then
    echo "select-change: the broken mux passed, so the check is blind"
    exit 1
fi
echo "select-change: broken mux caught (expected failure)"
exit 0
