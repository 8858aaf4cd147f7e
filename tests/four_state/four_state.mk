# ============================================================================
# four_state.mk
# Four-state control-output test targets
# ============================================================================

# SIM_HOOK comes from the tool settings and names the simulator hook.

FOUR_STATE_RUNNER := tests/four_state/run_four_state.sh

.PHONY: test-four-state test-four-state-broken

test-four-state:
	SIM_HOOK=$(abspath $(SIM_HOOK)) $(FOUR_STATE_RUNNER)

test-four-state-broken:
	SIM_HOOK=$(abspath $(SIM_HOOK)) $(FOUR_STATE_RUNNER) --broken
