# ============================================================================
# scan_flush.mk
# Scan flush test targets
# ============================================================================

# SIM_HOOK comes from the tool settings and names the simulator hook.
# SCAN_FLUSH_NETLIST names the routed netlist under test.

SCAN_FLUSH_RUNNER  := tests/scan_flush/run_scan_flush.sh
SCAN_FLUSH_NETLIST ?= build/flow/final/adm_slice.v

.PHONY: test-scan-flush test-scan-flush-broken

test-scan-flush:
	SIM_HOOK=$(abspath $(SIM_HOOK)) $(SCAN_FLUSH_RUNNER) $(SCAN_FLUSH_NETLIST)

test-scan-flush-broken:
	SIM_HOOK=$(abspath $(SIM_HOOK)) $(SCAN_FLUSH_RUNNER) --broken $(SCAN_FLUSH_NETLIST)
