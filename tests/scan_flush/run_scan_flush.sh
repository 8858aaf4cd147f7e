#!/bin/sh
# ============================================================================
# run_scan_flush.sh
# Scan flush test runner on a routed netlist
# ============================================================================
#
# Usage: run_scan_flush.sh [--broken] [NETLIST]
#
# NETLIST defaults to build/flow/final/adm_slice.v. The chains are traced in
# the netlist first and each length is handed to the testbench, which must
# see every scan_in sequence on its scan_out delayed by exactly that length.
# With --broken, a copy with one chain cut is run instead, and must fail.
# The simulator is reached through the hook in SIM_HOOK, called as
#   SIM_HOOK TOP SOURCES_F LOG [+PLUSARG ...]

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
hook=${SIM_HOOK:-$root/tools/sim_run.sh}
work=${WORK_DIR:-$root/build/scan_flush}
pattern=${SCAN_PATTERN:-512}
models=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

broken=0
if [ "${1:-}" = "--broken" ]; then
    broken=1
    shift
fi
netlist=${1:-$root/build/flow/final/adm_slice.v}
case $netlist in
    /*) ;;
    *)  netlist=$(pwd)/$netlist ;;
esac

if [ ! -x "$hook" ]; then
    echo "scan-flush: simulator hook $hook not found" >&2
    exit 2
fi
if [ ! -r "$netlist" ]; then
    echo "scan-flush: netlist $netlist not found" >&2
    exit 2
fi

mkdir -p "$work"

# ----------------------------------------------------------------------------
# One run: label, netlist
# ----------------------------------------------------------------------------

run_case() {
    label=$1
    design=$2
    dir=$work/$label
    mkdir -p "$dir"

    # Chain lengths from the netlist. A chain the trace cannot follow gets no
    # length, so the testbench must find the fault on its own.
    python3 "$here/trace_chains.py" "$design" > "$dir/chains.txt"
    cat "$dir/chains.txt"
    lengths=$(awk '$3 == "length" { printf " +length%d=%d", $2, $4 }' "$dir/chains.txt")
    longest=$(awk '$3 == "length" && $4 > max { max = $4 } END { print max + 0 }' "$dir/chains.txt")

    {
        echo "+define+FUNCTIONAL"
        echo "+define+UNIT_DELAY=#1"
        echo "-v $models/primitives.v"
        echo "-v $models/sky130_fd_sc_hd.v"
        for model in "$root"/tb/sram/*.v; do
            echo "-v $model"
        done
        echo "$design"
        echo "$here/tb_scan_flush.sv"
    } > "$dir/sources.f"

    start=$(date +%s)
    (cd "$dir" && "$hook" tb_scan_flush sources.f sim.log \
        +pattern=$pattern +cycles=$((longest + pattern)) $lengths)
    status=$?
    echo "scan-flush $label: exit $status, $(( $(date +%s) - start )) s"

    grep -E "^(chain [0-9]|SCAN-FLUSH)|ERROR" "$dir/sim.log" | head -40
    if [ $status -eq 0 ] && grep -q "^SCAN-FLUSH PASS" "$dir/sim.log" &&
       ! grep -q "^SCAN-FLUSH FAIL" "$dir/sim.log"; then
        return 0
    fi
    return 1
}

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

if [ $broken -eq 1 ]; then
    mkdir -p "$work/broken"
    python3 "$root/tests/cases/cut_scan_chain.py" "$netlist" "$work/broken/adm_slice.v" || exit 2
    if run_case broken "$work/broken/adm_slice.v"; then
        echo "scan-flush: the cut chain passed, so the check is blind"
        exit 1
    fi
    echo "scan-flush: cut chain caught (expected failure)"
    exit 0
fi

run_case netlist "$netlist" || { echo "scan-flush: FAIL on $netlist"; exit 1; }
echo "scan-flush: PASS on $netlist"
