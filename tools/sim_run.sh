#!/bin/sh
# ============================================================================
# sim_run.sh
# Simulator hook: compile and run one testbench
# ============================================================================
top=$1
sources=$2
log=$3
shift 3
poppy sim -f "$sources" --top "$top" --threads 4 "$@" > "$log" 2>&1
