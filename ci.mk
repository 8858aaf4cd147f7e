# ============================================================================
# ci.mk
# Landing checks and the project's own tests
# ============================================================================

.PHONY: ci

ci:
	scripts/ci_steps.sh

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------

# Rebuilds the layout from the committed files, runs the sign-off command,
# then the project's own checks of what the command does not measure. Every
# step runs, and any failure fails the target.
SIGNOFF_JOBS ?= 8

.PHONY: signoff own-checks

# The SRAM power view takes the workload's activity and the figures of the
# power and IR analysis from a run of those two checks on the same layout,
# ahead of the whole run, whose rebuilt check then compares every committed
# view with the one just built.
# A release run takes SIGNOFF_FLAGS=--release, and compares its figures with
# the record that an earlier run wrote.
SIGNOFF_FLAGS ?= --record
ACTIVITY_DIR  ?= build/signoff/activity

signoff: final
	status=0; \
	$(SIGNOFF_CMD) run signoff/adm_slice.toml --only power,ir -j $(SIGNOFF_JOBS) --out $(ACTIVITY_DIR) || status=1; \
	$(MAKE) --no-print-directory handoff HANDOFF_SIGNOFF=$(ACTIVITY_DIR) || status=1; \
	$(SIGNOFF_CMD) run signoff/adm_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory handoff-check HANDOFF_SIGNOFF=$(ACTIVITY_DIR) || status=1; \
	exit $$status

own-checks: final
	status=0; \
	scripts/own_check.sh clocks $(MAKE) --no-print-directory clock-report \
	    CLOCK_DEF=$(FINAL_DIR)/adm_slice.def CLOCK_SPEF=$(SIGNOFF_DIR)/parasitics/ss_100C_1v60.spef || status=1; \
	$(MAKE) --no-print-directory clock-report-polarity-negative CLOCK_DEF=$(BUILD)/adm_slice_cts.def || status=1; \
	$(MAKE) --no-print-directory clock-report-antenna-negative CLOCK_DEF=$(BUILD)/adm_slice_cts.def || status=1; \
	scripts/own_check.sh floorplan $(MAKE) --no-print-directory check-floorplan || status=1; \
	scripts/own_check.sh floorplan $(MAKE) --no-print-directory check-floorplan-routed || status=1; \
	$(MAKE) --no-print-directory check-floorplan-utilization-negative || status=1; \
	$(MAKE) --no-print-directory power-stm4 || status=1; \
	scripts/own_check.sh recovery $(MAKE) --no-print-directory power-table POWER_STM16_DIR=$(ACTIVITY_DIR) || status=1; \
	scripts/own_check.sh ports $(MAKE) --no-print-directory port-table || status=1; \
	$(MAKE) --no-print-directory test-select-change || status=1; \
	$(MAKE) --no-print-directory test-select-change-final || status=1; \
	$(MAKE) --no-print-directory test-scan-flush || status=1; \
	$(MAKE) --no-print-directory test-scan-flush-broken || status=1; \
	$(MAKE) --no-print-directory test-four-state || status=1; \
	$(MAKE) --no-print-directory timing-report || status=1; \
	exit $$status
