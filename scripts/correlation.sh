#!/usr/bin/env bash
# ============================================================================
# correlation.sh
# Clock and slack figures of one layout by parasitics
# ============================================================================

# Usage: scripts/correlation.sh OUT_DIR LABEL
# Inputs come from the environment: CTS_DEF, GRT_DEF, FINAL_DEF,
# SIGNOFF_PARASITICS (folder of the sign-off's SPEF files), VIEW_DIR and
# PLATFORM_DIR. REPORT_CMD runs a Tcl script in OpenROAD, JOBS sets how many
# sessions run at once. Writes OUT_DIR/correlation.rst and fails if any
# session fails to give a figure.

set -euo pipefail

out=$1
label=$2
report_cmd=${REPORT_CMD:-openroad -no_init -exit}
jobs=${JOBS:-2}
modes="stm16 stm4 shift"
mkdir -p "$out/logs" "$out/extracted"
export PLATFORM_DIR VIEW_DIR

for path in "$CTS_DEF" "$GRT_DEF" "$FINAL_DEF" \
            "$SIGNOFF_PARASITICS/ss_100C_1v60.spef" "$SIGNOFF_PARASITICS/ff_n40C_1v95.spef"; do
    [[ -r $path ]] || { echo "correlation: missing $path"; exit 1; }
done

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# One line a session: name, then the environment of the script it runs
sessions() {
    for mode in $modes; do
        echo "clock_placement_$mode CLOCK_DEF=$CTS_DEF CLOCK_MODE=$mode scripts/clock_report.tcl"
        echo "clock_global_$mode CLOCK_DEF=$GRT_DEF CLOCK_GLOBAL_ROUTE=1 CLOCK_MODE=$mode scripts/clock_report.tcl"
        echo "clock_signoff_$mode CLOCK_DEF=$FINAL_DEF CLOCK_SPEF=$SIGNOFF_PARASITICS/ss_100C_1v60.spef" \
             "CLOCK_MODE=$mode scripts/clock_report.tcl"
        for corner in slow fast; do
            echo "timing_placement_${mode}_$corner TIMING_DEF=$CTS_DEF TIMING_MODE=$mode" \
                 "TIMING_CORNER=$corner scripts/timing_report.tcl"
            echo "timing_global_${mode}_$corner TIMING_DEF=$GRT_DEF TIMING_GLOBAL_ROUTE=1 TIMING_MODE=$mode" \
                 "TIMING_CORNER=$corner scripts/timing_report.tcl"
        done
        echo "timing_signoff_${mode}_slow TIMING_DEF=$FINAL_DEF TIMING_SPEF=$SIGNOFF_PARASITICS/ss_100C_1v60.spef" \
             "TIMING_MODE=$mode TIMING_CORNER=slow scripts/timing_report.tcl"
        echo "timing_signoff_${mode}_fast TIMING_DEF=$FINAL_DEF TIMING_SPEF=$SIGNOFF_PARASITICS/ff_n40C_1v95.spef" \
             "TIMING_MODE=$mode TIMING_CORNER=fast scripts/timing_report.tcl"
    done
}

# The flow's own extraction of each corner is made once, by the first
# timing session of that corner, and read by every later session.
extracted_sessions() {
    for mode in $modes; do
        echo "clock_extracted_$mode CLOCK_DEF=$FINAL_DEF CLOCK_SPEF=$out/extracted/slow.spef" \
             "CLOCK_MODE=$mode scripts/clock_report.tcl"
        for corner in slow fast; do
            echo "timing_extracted_${mode}_$corner TIMING_DEF=$FINAL_DEF TIMING_SPEF=$out/extracted/$corner.spef" \
                 "TIMING_MODE=$mode TIMING_CORNER=$corner scripts/timing_report.tcl"
        done
    done
}

run_session() {
    local name=$1
    shift
    local script=${*: -1}
    env "${@:1:$#-1}" $report_cmd "$script" > "$out/logs/$name.log" 2>&1 || true
}
export -f run_session
export out report_cmd

# Extraction first, since its sessions are the longest. A session whose log
# is there already is not run again.
{
    for corner in slow fast; do
        [[ -r $out/extracted/$corner.spef ]] || extracted_sessions | grep "^timing_extracted_stm16_$corner "
    done
    sessions | while read -r name rest; do
        [[ -s $out/logs/$name.log ]] || echo "$name $rest"
    done
} | xargs -r -P "$jobs" -L 1 bash -c 'run_session "$@"' _
extracted_sessions | while read -r name rest; do
    [[ -s $out/logs/$name.log ]] || echo "$name $rest"
done | xargs -r -P "$jobs" -L 1 bash -c 'run_session "$@"' _

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

sources="placement global extracted signoff"
declare -A titles=([placement]="Estimate, CTS DEF, -placement" [global]="Estimate, global-route DEF, -global_routing"
                   [extracted]="Flow extraction, final DEF" [signoff]="Sign-off SPEF, final DEF")
status=0

# Figure of a clock item (insertion or skew) of one tree
clock_figure() {
    local log=$out/logs/clock_$1_$2.log
    { grep -E "^(PASS|FAIL|INFO) +$3 $2 $4 " "$log" 2>/dev/null || true; } | awk '{print $6}' | head -1
}

slack_figure() {
    local log=$out/logs/timing_$1_$2_$3.log
    { grep -E "^worst slack $4" "$log" 2>/dev/null || true; } | awk '{print $4}' | head -1
}

{
    echo "Correlation of $label"
    echo "$(printf '=%.0s' $(seq 1 $((15 + ${#label}))))"
    echo
    echo "Insertion and skew are at the slow corner (ns), setup slack at the slow"
    echo "corner and hold slack at the fast corner (ns). The last column gives the"
    echo "largest deviation of the row from the sign-off figure, in percent of it."
    echo
    for mode in $modes; do
        echo "$mode"
        echo "$(printf -- '-%.0s' $(seq 1 ${#mode}))"
        echo
        echo ".. list-table::"
        echo "   :header-rows: 1"
        echo
        echo "   * - Figure"
        for source in $sources; do
            echo "     - ${titles[$source]}"
        done
        echo "     - Worst deviation"
        rows=()
        for tree in core line reg; do
            rows+=("insertion:$tree" "skew:$tree")
        done
        rows+=("setup:slow" "hold:fast")
        for row in "${rows[@]}"; do
            kind=${row%%:*}
            item=${row#*:}
            echo "   * - ${kind} ${item}"
            declare -A value=()
            for source in $sources; do
                case $kind in
                    insertion|skew) figure=$(clock_figure $source $mode $kind $item) ;;
                    setup) figure=$(slack_figure $source $mode slow max) ;;
                    hold) figure=$(slack_figure $source $mode fast min) ;;
                esac
                if [[ -z $figure ]]; then
                    figure="none"
                    status=1
                fi
                value[$source]=$figure
                echo "     - $figure"
            done
            echo "     - $(python3 -c "
import sys
values = sys.argv[1:]
try:
    reference = float(values[-1])
    worst = max(abs(float(value) - reference) for value in values[:-1])
    print(f'{100 * worst / abs(reference):.1f}' if reference else f'{worst:.3f} ns')
except ValueError:
    print('none')
" "${value[placement]}" "${value[global]}" "${value[extracted]}" "${value[signoff]}")"
            unset value
        done
        echo
    done
} > "$out/correlation.rst"

cat "$out/correlation.rst"
exit $status
