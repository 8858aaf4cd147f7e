# ============================================================================
# tools.mk
# Tool commands for synthesis, layout, simulation and equivalence
# ============================================================================

# ----------------------------------------------------------------------------
# Cores
# ----------------------------------------------------------------------------

# Every run is pinned to its own share of the machine.
THREADS   ?= 8
CPU_SET   ?= 0-7
PIN       := taskset -c $(CPU_SET)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTHESIS_TOOL   := gatesyn
SYNTHESIS_SCRIPT := tools/synth.tcl
SYNTHESIS_CMD     = $(PIN) $(SYNTHESIS_TOOL) $(SYNTHESIS_SCRIPT)

# Synthesis can aim at clocks shorter than the constraints' own by this
# factor. At 0.85 the MCU execute stage missed the shorter clock by 1.85 ns,
# synthesis then relaxed the whole clock, and the placed design came out
# worse; 0.93 placed no better than 1.00 (runs/synthesis_margin.rst).
SYNTH_PERIOD_SCALE ?= 1.00

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------

# The router takes OpenROAD's commands, so the flow scripts run on it
# unchanged, and OpenROAD itself draws the pictures.
PNR_EXE       := $(shell command -v laypnr)
PNR_CMD        = $(PIN) $(PNR_EXE) -no_init -exit
VIEWER_EXE    := $(shell command -v openroad)
VIEWER_CMD     = $(PIN) $(VIEWER_EXE) -no_init -exit
STREAM_CMD     = klayout -zz

# Repair after detailed routing uses the router's own command
PNR_POST_ROUTE_HOOK = $(PROJECT_ROOT)/tools/post_route.tcl

# ----------------------------------------------------------------------------
# Simulation and equivalence
# ----------------------------------------------------------------------------

SIM_TOOL      := poppy
EQUIV_TOOL    := eqcheck
EQUIV_CMD      = $(PIN) tools/eqcheck.sh

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

SIGNOFF_CMD   := signoff

# ----------------------------------------------------------------------------
# Presence
# ----------------------------------------------------------------------------

REQUIRED_TOOLS := $(SYNTHESIS_TOOL) laypnr openroad $(SIM_TOOL) $(EQUIV_TOOL) signoff verilator klayout

.PHONY: tools-check
tools-check:
	@for tool in $(REQUIRED_TOOLS); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools present: $(REQUIRED_TOOLS)"

SIM_HOOK      := tools/sim_run.sh
