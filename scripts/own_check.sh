#!/usr/bin/env bash
# ============================================================================
# own_check.sh
# Runs a project check and honours its open items
# ============================================================================

# Usage: own_check.sh KEY COMMAND [ARG ...]
# The command prints one line per item, "PASS  item ..." or "FAIL  item ...".
# A failing item passes here only while signoff/pending lists it as KEY.item
# with a reason. A command that fails without naming a failed item fails.

set -u

key=$1
shift

pending=signoff/pending
output=$(mktemp)
"$@" 2>&1 | tee "$output"
status=${PIPESTATUS[0]}

failed_items=$(awk '$1 == "FAIL" { print $2 }' "$output")
rm -f "$output"

if [ "$status" -eq 0 ] && [ -z "$failed_items" ]; then
    echo "$key: passed"
    exit 0
fi

if [ -z "$failed_items" ]; then
    echo "$key: exit status $status with no failed item named"
    exit 1
fi

unlisted=0
for item in $failed_items; do
    row=$(awk -v wanted="$key.$item" '$1 == wanted { $1 = ""; print; exit }' "$pending" 2>/dev/null)
    if [ -n "$row" ]; then
        echo "$key: OPEN $item:$row"
    else
        echo "$key: FAIL $item is not listed in $pending"
        unlisted=1
    fi
done
exit $unlisted
