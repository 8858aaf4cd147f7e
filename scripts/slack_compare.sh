#!/usr/bin/env bash
# ============================================================================
# slack_compare.sh
# Estimated against routed setup slack by endpoint
# ============================================================================

# Usage: scripts/slack_compare.sh BUILD_DIR SPEF OUT_DIR [LABEL]
# BUILD_DIR is the flow's build folder (tree-stage database, final DEF and
# SRAM views), SPEF the sign-off's slow-corner parasitics. ESTIMATE_CMD runs
# a Tcl script in the router, which alone reads the flow's databases and
# gives the estimate that repair sees. ROUTED_CMD runs one in the sign-off's
# timer on the final DEF. PLATFORM_DIR, THREADS (each session's) and JOBS
# (sessions at once) come from the environment. Writes a table for each mode
# and side, and OUT_DIR/slack_compare.rst.
#
# The router's own timer on the sign-off SPEF gave R35's worst slack to 1 ps,
# but single endpoints up to 26 ps apart and the output ports 0.17 ns apart,
# so the routed side is timed as the sign-off times it.

set -euo pipefail

(( $# >= 3 )) || { echo "usage: scripts/slack_compare.sh BUILD_DIR SPEF OUT_DIR [LABEL]"; exit 1; }
build=$(realpath -m "$1")
spef=$(realpath -m "$2")
out=$(realpath -m "$3")
label=${4:-}
estimate_cmd=${ESTIMATE_CMD:?ESTIMATE_CMD must run a Tcl script on the flow database}
routed_cmd=${ROUTED_CMD:-openroad -no_init -exit}
modes=${MODES:-stm16 stm4}
jobs=${JOBS:-1}
export PLATFORM_DIR=${PLATFORM_DIR:?PLATFORM_DIR must name the platform folder} THREADS=${THREADS:-1}

cts_db=$build/orfs/results/sky130hd/adm_slice/base/4_cts.odb
final_def=$build/final/adm_slice.def
view_dir=$build/views
for path in "$cts_db" "$final_def" "$spef" "$PLATFORM_DIR/lef/sky130_fd_sc_hd.tlef"; do
    [[ -r $path ]] || { echo "slack_compare: missing $path"; exit 1; }
done
compgen -G "$view_dir/*.lib" > /dev/null || { echo "slack_compare: no SRAM views in $view_dir"; exit 1; }

cd "$(dirname "$0")/.."
mkdir -p "$out/logs"

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# One line a session: name, command variable, then the script's environment
sessions() {
    for mode in $modes; do
        echo "estimate_$mode estimate_cmd SLACK_LAYOUT=$cts_db SLACK_MODE=$mode" \
             "SLACK_TABLE=$out/estimate_$mode.tsv"
        echo "routed_$mode routed_cmd SLACK_LAYOUT=$final_def SLACK_SPEF=$spef SLACK_MODE=$mode" \
             "SLACK_TABLE=$out/routed_$mode.tsv"
    done
}

# A failed session shows the end of its log
run_session() {
    local name=$1 command=${!2}
    shift 2
    rm -f "$out/$name.tsv"
    if ! env VIEW_DIR="$view_dir" "$@" $command scripts/slack_compare.tcl > "$out/logs/$name.log" 2>&1; then
        echo "slack_compare: session $name failed, see $out/logs/$name.log"
        tail -5 "$out/logs/$name.log"
        return 1
    fi
    echo "$name: $(grep -m1 '^worst slack max' "$out/logs/$name.log")"
}
export -f run_session
export out view_dir estimate_cmd routed_cmd

sessions | xargs -P "$jobs" -L 1 bash -c 'run_session "$@"' _

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

tables=()
for mode in $modes; do
    tables+=("$mode" "$out/estimate_$mode.tsv" "$out/routed_$mode.tsv")
done
python3 scripts/slack_compare.py --output "$out/slack_compare.rst" ${label:+--label "$label"} "${tables[@]}"
