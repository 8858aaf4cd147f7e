#!/usr/bin/env bash
# ============================================================================
# ci_steps.sh
# Landing checks, counted as passed or failed
# ============================================================================

set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0

step() {
    name=$1
    shift
    echo "=== $name: $*"
    start=$(date +%s)
    if "$@" > "$log_dir/$name.log" 2>&1; then
        echo "PASS $name ($(( $(date +%s) - start )) s)"
        passed=$((passed + 1))
    else
        echo "FAIL $name ($(( $(date +%s) - start )) s), last lines of $log_dir/$name.log:"
        tail -25 "$log_dir/$name.log"
        failed=$((failed + 1))
    fi
    grep -E "^(SIGNOFF|select-change:|check_floorplan|clock_report)|: OPEN " "$log_dir/$name.log" || true
}

# ----------------------------------------------------------------------------
# Function: lock, design, bench and mutants
# ----------------------------------------------------------------------------

step function signoff run signoff/adm_slice.toml --only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" \
    --out "$log_dir/function" -j 10
step select_change make --no-print-directory test-select-change
step four_state make --no-print-directory test-four-state
step four_state_negative make --no-print-directory test-four-state-broken

# ----------------------------------------------------------------------------
# Flow through global placement
# ----------------------------------------------------------------------------

step flow make --no-print-directory ci-flow
step equivalence make --no-print-directory equivalence
step early make --no-print-directory early
step floorplan scripts/own_check.sh floorplan make --no-print-directory check-floorplan
step floorplan_negative make --no-print-directory check-floorplan-negative

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
