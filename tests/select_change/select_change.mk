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

# The final netlist's muxes are cut out into modules of the RTL's ports
SELECT_CHANGE_NETLIST ?= build/flow/final/adm_slice.v
SELECT_CHANGE_WORK    := build/select_change/netlist

.PHONY: test-select-change-final

test-select-change-final:
	mkdir -p $(SELECT_CHANGE_WORK)
	status=0; \
	for mux in u_core_ck u_line_ck; do \
	    python3 tests/select_change/extract_mux.py $(SELECT_CHANGE_NETLIST) $$mux $(SELECT_CHANGE_WORK)/$$mux.v || status=1; \
	    printf '%s\n' $(abspath $(SELECT_CHANGE_WORK))/$$mux.v > $(SELECT_CHANGE_WORK)/$$mux.list; \
	    SIM_HOOK=$(abspath $(SIM_HOOK)) WORK_DIR=$(abspath $(SELECT_CHANGE_WORK))/$$mux \
	        $(SELECT_CHANGE_RUNNER) $(SELECT_CHANGE_WORK)/$$mux.list || status=1; \
	done; \
	exit $$status
