#!/bin/sh
# ============================================================================
# run_four_state.sh
# Four-state run of the testbench's control-output check
# ============================================================================
#
# Usage: run_four_state.sh [--broken]
#
# Runs the testbench's stm4 run in the four-state simulator through
# the hook in SIM_HOOK, called as SIM_HOOK TOP SOURCES_F LOG [+PLUSARG ...].
# The run passes when no control output is unknown once its reset has acted.
# With --broken, a case that forces drop_fsync unknown is added, and the run
# must fail.

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
hook=${SIM_HOOK:-$root/tools/sim_run.sh}
work=${WORK_DIR:-$root/build/four_state}
test=${FOUR_STATE_TEST:-stm4}
models=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

if [ ! -x "$hook" ]; then
    echo "four-state: simulator hook $hook not found" >&2
    exit 2
fi

mkdir -p "$work"

# ----------------------------------------------------------------------------
# One run: label, extra source
# ----------------------------------------------------------------------------

run_case() {
    label=$1
    extra=$2
    dir=$work/$label
    mkdir -p "$dir"
    {
        echo "+define+FUNCTIONAL"
        echo "+define+UNIT_DELAY=#1"
        echo "-v $models/primitives.v"
        echo "-v $models/sky130_fd_sc_hd.v"
        sed -e 's/#.*//' -e '/^[[:space:]]*$/d' "$root/tb/bench.f" | while read -r file; do
            case $file in
                /*) echo "$file" ;;
                *)  echo "$root/$file" ;;
            esac
        done
        [ -n "$extra" ] && echo "$extra"
    } > "$dir/sources.f"

    start=$(date +%s)
    (cd "$root" && "$hook" adm_slice_tb "$dir/sources.f" "$dir/sim.log" +test=$test)
    status=$?
    echo "four-state $label: exit $status, $(( $(date +%s) - start )) s"
    grep -E "unknown (drop|host) control|BENCH (PASS|FAIL)" "$dir/sim.log" | head -5
    if [ $status -eq 0 ] && ! grep -q "unknown .* control" "$dir/sim.log" &&
       [ "$(grep -E 'BENCH (PASS|FAIL)' "$dir/sim.log" | tail -1)" = "BENCH PASS" ]; then
        return 0
    fi
    return 1
}

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

if [ "${1:-}" = "--broken" ]; then
    if run_case broken "$root/tests/cases/x_control_output.sv"; then
        echo "four-state: the forced unknown passed, so the check is blind"
        exit 1
    fi
    echo "four-state: forced unknown caught (expected failure)"
    exit 0
fi

run_case rtl "" || { echo "four-state: FAIL"; exit 1; }
echo "four-state: PASS"
