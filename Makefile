# ============================================================================
# Makefile
# Synthesis, floorplan and placement of adm_slice
# ============================================================================

include tools/tools.mk

SHELL           := /bin/bash
.SHELLFLAGS     := -eo pipefail -c

INTERPRETERS    ?= 4
BUILD           := build/flow
STAMPS          := $(BUILD)/stamps
FLOW_SDC        ?= constraints/adm_slice_flow.sdc
SDC_HELPER_DIR  ?= /opt/signoff
RTL_FILES       ?= $(sort $(wildcard rtl/*.v))
FLOW_CONFIG     := flow/config.mk

PLATFORM_DIR    := $(FLOW_HOME)/platforms/sky130hd
KIT_LIB_DIR     := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_MACROS     := sky130_sram_1kbyte_1rw1r_8x1024_8 \
                   sky130_sram_2kbyte_1rw1r_32x512_8 \
                   sky130_sram_1kbyte_1rw1r_32x256_8

ORFS_WORK       := $(abspath $(BUILD))/orfs
ORFS_RESULTS    := $(ORFS_WORK)/results/sky130hd/adm_slice/base
ORFS             = $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                   DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(ORFS_WORK) \
                   PROJECT_ROOT=$(CURDIR) BUILD_DIR=$(abspath $(BUILD)) \
                   SDC_FILE=$(abspath $(BUILD))/flow.sdc OPENROAD_EXE=$(PNR_EXE)

# ----------------------------------------------------------------------------
# Content hashes
# ----------------------------------------------------------------------------

# A stage is redone when the content of its inputs changes, never for a date.
# Each stage's hash covers its files, its settings and the hash of the stage
# before it, and names the stamp that marks it done.
hash_of = $(shell cat $(1) /dev/null | sha256sum | cut -c1-16)
text_hash = $(shell echo '$(1)' | sha256sum | cut -c1-16)

VIEWS_HASH      := $(call hash_of,flow/sram_views.tcl)
SYNTH_HASH      := $(call text_hash,$(VIEWS_HASH) $(INTERPRETERS) $(RTL_FILES) $(FLOW_SDC) \
                   $(call hash_of,$(RTL_FILES) $(wildcard constraints/*.sdc) $(FLOW_SDC) \
                   $(SYNTHESIS_SCRIPT) tools/tools.mk))
FLOORPLAN_HASH  := $(call text_hash,$(SYNTH_HASH) \
                   $(call hash_of,$(FLOW_CONFIG) $(FLOW_SDC) flow/floorplan.tcl flow/pins.tcl \
                   flow/macros.tcl flow/taps.tcl flow/pdn.tcl flow/power_sources.tcl flow/scan_swap.tcl))
PLACE_HASH      := $(call text_hash,$(FLOORPLAN_HASH) \
                   $(call hash_of,flow/scan_stitch.tcl flow/padding.tcl))
ROUTE_HASH      := $(call text_hash,$(PLACE_HASH) $(call hash_of,flow/congestion.tcl))

# Marks a stage done under its hash and drops older marks
define mark_done
rm -f $(STAMPS)/$(1).*
touch $(STAMPS)/$(1).$(2)
endef

.PHONY: all views synth floorplan place congestion check-floorplan \
        check-floorplan-negative picture clean

all: place

# ----------------------------------------------------------------------------
# SRAM run-time views
# ----------------------------------------------------------------------------

views: $(STAMPS)/views.$(VIEWS_HASH)

$(STAMPS)/views.$(VIEWS_HASH):
	mkdir -p $(STAMPS)
	tclsh flow/sram_views.tcl $(BUILD)/views
	$(call mark_done,views,$(VIEWS_HASH))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(STAMPS)/synth.$(SYNTH_HASH)

$(STAMPS)/synth.$(SYNTH_HASH): $(STAMPS)/views.$(VIEWS_HASH)
	mkdir -p $(BUILD)/synth
	DESIGN_NAME=adm_slice \
	SYNTH_RTL="$(RTL_FILES)" \
	SYNTH_SDC=$(FLOW_SDC) \
	SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
	SYNTH_OUTPUT=$(BUILD)/synth/adm_slice.v \
	SYNTH_THREADS=$(THREADS) \
	INTERPRETERS=$(INTERPRETERS) \
	DONT_USE_CELLS="sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*" \
	SLOW_LIB=$(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib \
	SRAM_LIBS="$(foreach macro,$(SRAM_MACROS),$(BUILD)/views/$(macro).lib)" \
	SRAM_LEFS="$(foreach macro,$(SRAM_MACROS),$(BUILD)/views/$(macro).lef)" \
	TECH_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef \
	SC_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	$(SYNTHESIS_CMD) 2>&1 | tee $(BUILD)/synth/synth.log
	$(call mark_done,synth,$(SYNTH_HASH))

# ----------------------------------------------------------------------------
# Floorplan: outline, pins, macros, scan swap, taps and grid
# ----------------------------------------------------------------------------

floorplan: $(STAMPS)/floorplan.$(FLOORPLAN_HASH)

# The flow copies its SDC elsewhere, so it gets a one-line file that sources
# the real one by its full path, and the files that one reads still resolve.
$(STAMPS)/floorplan.$(FLOORPLAN_HASH): $(STAMPS)/synth.$(SYNTH_HASH)
	rm -rf $(ORFS_WORK)
	echo "source $(abspath $(FLOW_SDC))" > $(BUILD)/flow.sdc
	$(ORFS) floorplan
	STAGE_ODB=$(ORFS_RESULTS)/2_floorplan.odb STAGE_DEF=$(BUILD)/adm_slice_floorplan.def \
	$(PNR_CMD) flow/write_def.tcl
	$(call mark_done,floorplan,$(FLOORPLAN_HASH))

# ----------------------------------------------------------------------------
# Placement: global placement, scan stitching, repair and legalization
# ----------------------------------------------------------------------------

# Earlier results are passed as old, so the flow's own date rules never redo
# a stage whose content is unchanged.
FLOORPLAN_RESULTS := $(addprefix $(ORFS_RESULTS)/,1_2_yosys.v 1_2_yosys.sdc 1_synth.odb \
                     1_synth.sdc 2_1_floorplan.odb 2_1_floorplan.sdc 2_2_floorplan_macro.odb \
                     2_3_floorplan_tapcell.odb 2_4_floorplan_pdn.odb 2_floorplan.odb 2_floorplan.sdc)

place: $(STAMPS)/place.$(PLACE_HASH)

$(STAMPS)/place.$(PLACE_HASH): $(STAMPS)/floorplan.$(FLOORPLAN_HASH)
	rm -f $(ORFS_RESULTS)/3_*
	$(ORFS) $(addprefix -o ,$(FLOORPLAN_RESULTS)) place
	STAGE_ODB=$(ORFS_RESULTS)/3_place.odb STAGE_DEF=$(BUILD)/adm_slice_placed.def \
	$(PNR_CMD) flow/write_def.tcl
	$(call mark_done,place,$(PLACE_HASH))

congestion: $(STAMPS)/congestion.$(ROUTE_HASH)

$(STAMPS)/congestion.$(ROUTE_HASH): $(STAMPS)/place.$(PLACE_HASH)
	PLACED_ODB=$(ORFS_RESULTS)/3_place.odb PLACED_SDC=$(ORFS_RESULTS)/3_place.sdc \
	CONGESTION_REPORT=$(BUILD)/congestion.rpt PLATFORM_DIR=$(PLATFORM_DIR) \
	TIMING_LIBS="$(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(foreach macro,$(SRAM_MACROS),$(BUILD)/views/$(macro).lib)" \
	$(PNR_CMD) flow/congestion.tcl 2>&1 | tee $(BUILD)/congestion.log
	$(call mark_done,congestion,$(ROUTE_HASH))

# ----------------------------------------------------------------------------
# Checks and picture
# ----------------------------------------------------------------------------

CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) VIEW_DIR=$(BUILD)/views FLOW_CONFIG=$(FLOW_CONFIG) \
            SYNTH_NETLIST=$(BUILD)/synth/adm_slice.v

# Both stages are checked, and either failure fails the target.
check-floorplan: $(STAMPS)/place.$(PLACE_HASH)
	status=0; \
	$(CHECK_ENV) CHECK_STAGE=floorplan PLACED_DEF=$(BUILD)/adm_slice_floorplan.def \
	    $(VIEWER_CMD) scripts/check_floorplan.tcl || status=1; \
	$(CHECK_ENV) CHECK_STAGE=placed PLACED_DEF=$(BUILD)/adm_slice_placed.def \
	    $(VIEWER_CMD) scripts/check_floorplan.tcl || status=1; \
	exit $$status

# A macro moved off its place and turned must fail the check.
check-floorplan-negative: $(STAMPS)/place.$(PLACE_HASH)
	$(CHECK_ENV) PLACED_DEF=$(BUILD)/adm_slice_placed.def BAD_DEF=$(BUILD)/bad_macro.def \
	$(VIEWER_CMD) tests/cases/bad_macro.tcl
	if $(CHECK_ENV) CHECK_STAGE=placed PLACED_DEF=$(BUILD)/bad_macro.def \
	    $(VIEWER_CMD) scripts/check_floorplan.tcl; then \
	    echo "check-floorplan passed a bad floorplan"; exit 1; \
	else \
	    echo "check-floorplan failed the bad floorplan, as it should"; \
	fi

picture: $(STAMPS)/place.$(PLACE_HASH)
	PLATFORM_DIR=$(PLATFORM_DIR) VIEW_DIR=$(BUILD)/views PLACED_DEF=$(BUILD)/adm_slice_placed.def \
	IMAGE=runs/placed.png QT_QPA_PLATFORM=offscreen $(VIEWER_CMD) flow/picture.tcl

clean:
	rm -rf $(BUILD)

include tests/select_change/select_change.mk
include ci.mk
