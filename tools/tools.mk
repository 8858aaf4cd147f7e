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

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------

# The router takes OpenROAD's commands, so the flow scripts run on it
# unchanged, and OpenROAD itself draws the pictures.
PNR_EXE       := $(shell command -v laypnr)
PNR_CMD        = $(PIN) $(PNR_EXE) -no_init -exit
VIEWER_EXE    := $(shell command -v openroad)
VIEWER_CMD     = $(PIN) $(VIEWER_EXE) -no_init -exit

# ----------------------------------------------------------------------------
# Simulation and equivalence
# ----------------------------------------------------------------------------

SIM_TOOL      := poppy
EQUIV_TOOL    := eqcheck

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
