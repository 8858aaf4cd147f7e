# ============================================================================
# select_change.mk
# Select-change test targets
# ============================================================================

# SIM_HOOK comes from the tool settings and names the simulator hook.
# SELECT_CHANGE_LIST names a netlist's mux sources, one file a line.

SELECT_CHANGE_RUNNER := tests/select_change/run_select_change.sh

.PHONY: test-select-change test-select-change-netlist

test-select-change:
	SIM_HOOK=$(abspath $(SIM_HOOK)) $(SELECT_CHANGE_RUNNER)

test-select-change-netlist:
	SIM_HOOK=$(abspath $(SIM_HOOK)) $(SELECT_CHANGE_RUNNER) $(SELECT_CHANGE_LIST)
