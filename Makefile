# ============================================================================
# Makefile
# Layout of adm_slice from RTL to GDS, with its checks
# ============================================================================

include tools/tools.mk

SHELL           := /bin/bash
.SHELLFLAGS     := -eo pipefail -c

INTERPRETERS    ?= 2
BUILD           ?= build/flow
STAMPS          := $(BUILD)/stamps
FLOW_SDC        ?= constraints/adm_slice_flow.sdc
SDC_HELPER_DIR  ?= /opt/signoff
RTL_FILES       ?= $(sort $(wildcard rtl/*.v))
FLOW_CONFIG     := flow/config.mk
LATE_CONFIG     := flow/config_late.mk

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
SYNTH_HASH      := $(call text_hash,$(VIEWS_HASH) $(INTERPRETERS) $(SYNTH_PERIOD_SCALE) $(RTL_FILES) $(FLOW_SDC) \
                   $(call hash_of,$(RTL_FILES) $(wildcard constraints/*.sdc) $(FLOW_SDC) \
                   $(SYNTHESIS_SCRIPT)) $(SYNTHESIS_TOOL))
FLOORPLAN_HASH  := $(call text_hash,$(SYNTH_HASH) \
                   $(call hash_of,$(FLOW_CONFIG) $(FLOW_SDC) flow/set_rc.tcl flow/floorplan.tcl flow/pins.tcl \
                   flow/macros.tcl flow/sram_pins.tcl flow/taps.tcl flow/pdn.tcl \
                   flow/power_sources.tcl flow/scan_swap.tcl))
PLACE_HASH      := $(call text_hash,$(FLOORPLAN_HASH) \
                   $(call hash_of,flow/clock_roots.tcl flow/global_place_post.tcl flow/scan_stitch.tcl \
                   flow/sram_outputs.tcl flow/port_buffers.tcl flow/padding.tcl flow/spare_cells.tcl))
CONGESTION_HASH := $(call text_hash,$(PLACE_HASH) $(call hash_of,flow/congestion.tcl))
CTS_HASH        := $(call text_hash,$(PLACE_HASH) \
                   $(call hash_of,$(LATE_CONFIG) flow/cts_trunk.tcl flow/clock_gate_split.tcl flow/clock_tree.tcl \
                   flow/cts_post.tcl flow/clock_recovery.tcl))
GRT_HASH        := $(call text_hash,$(CTS_HASH) $(call hash_of,flow/route_setup.tcl flow/grt_repair.tcl flow/antennas.tcl))
ROUTE_HASH      := $(call text_hash,$(GRT_HASH) $(call hash_of,tools/post_route.tcl))
FINAL_HASH      := $(call text_hash,$(ROUTE_HASH) $(call hash_of,flow/gds_pins.py))

# Marks a stage done under its hash and drops older marks
define mark_done
rm -f $(STAMPS)/$(1).*
touch $(STAMPS)/$(1).$(2)
endef

.PHONY: all views synth floorplan place congestion cts grt route final check-floorplan \
        check-floorplan-negative check-floorplan-clock-negative check-floorplan-routed \
        check-floorplan-utilization-negative ci-flow equivalence early clock-report \
        clock-report-negative clock-report-parasitics-negative clock-report-polarity-negative \
        clock-report-antenna-negative clock-stages \
        port-table size-tables slack-compare power-stm4 power-table rc-fit correlation timing-report picture layout-picture clean

all: final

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
	SYNTH_PERIOD_SCALE=$(SYNTH_PERIOD_SCALE) \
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
	STAGE_NETLIST=$(BUILD)/adm_slice_placed.v $(PNR_CMD) flow/write_def.tcl
	$(call mark_done,place,$(PLACE_HASH))

congestion: $(STAMPS)/congestion.$(CONGESTION_HASH)

$(STAMPS)/congestion.$(CONGESTION_HASH): $(STAMPS)/place.$(PLACE_HASH)
	PLACED_ODB=$(ORFS_RESULTS)/3_place.odb PLACED_SDC=$(ORFS_RESULTS)/3_place.sdc \
	CONGESTION_REPORT=$(BUILD)/congestion.rpt PLATFORM_DIR=$(PLATFORM_DIR) \
	TIMING_LIBS="$(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(foreach macro,$(SRAM_MACROS),$(BUILD)/views/$(macro).lib)" \
	$(PNR_CMD) flow/congestion.tcl 2>&1 | tee $(BUILD)/congestion.log
	$(call mark_done,congestion,$(CONGESTION_HASH))

# ----------------------------------------------------------------------------
# Clock trees, global route, detailed route and fill
# ----------------------------------------------------------------------------

# Each stage starts from the last one's database in the results folder, and
# writes its own database and a DEF beside the others.
stage_def = STAGE_ODB=$(ORFS_RESULTS)/$(1).odb STAGE_DEF=$(BUILD)/adm_slice_$(2).def \
            $(PNR_CMD) flow/write_def.tcl

cts: $(STAMPS)/cts.$(CTS_HASH)

$(STAMPS)/cts.$(CTS_HASH): $(STAMPS)/place.$(PLACE_HASH)
	rm -f $(ORFS_RESULTS)/4_* $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_*
	$(ORFS) do-cts
	$(call stage_def,4_cts,cts)
	$(call mark_done,cts,$(CTS_HASH))

grt: $(STAMPS)/grt.$(GRT_HASH)

$(STAMPS)/grt.$(GRT_HASH): $(STAMPS)/cts.$(CTS_HASH)
	rm -f $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_*
	$(ORFS) do-grt
	$(call stage_def,5_1_grt,grt)
	$(call mark_done,grt,$(GRT_HASH))

route: $(STAMPS)/route.$(ROUTE_HASH)

$(STAMPS)/route.$(ROUTE_HASH): $(STAMPS)/grt.$(GRT_HASH)
	rm -f $(ORFS_RESULTS)/5_2_* $(ORFS_RESULTS)/5_3_* $(ORFS_RESULTS)/5_route* $(ORFS_RESULTS)/6_*
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call stage_def,5_route,route)
	$(call mark_done,route,$(ROUTE_HASH))

# ----------------------------------------------------------------------------
# Hand-off: final database, DEF, GDS and netlist
# ----------------------------------------------------------------------------

FINAL_DIR := $(BUILD)/final

final: $(STAMPS)/final.$(FINAL_HASH)

$(STAMPS)/final.$(FINAL_HASH): $(STAMPS)/route.$(ROUTE_HASH)
	rm -f $(ORFS_RESULTS)/6_*
	$(ORFS) do-finish
	$(ORFS) $(addprefix -o ,$(ORFS_RESULTS)/6_final.def $(ORFS_RESULTS)/6_final.v) \
	    $(ORFS_RESULTS)/6_final.gds
	mkdir -p $(FINAL_DIR)
	cp $(ORFS_RESULTS)/6_final.odb $(FINAL_DIR)/adm_slice.odb
	cp $(ORFS_RESULTS)/6_final.def $(FINAL_DIR)/adm_slice.def
	cp $(ORFS_RESULTS)/6_final.v   $(FINAL_DIR)/adm_slice.v
	cp $(ORFS_RESULTS)/6_final.sdc $(FINAL_DIR)/adm_slice.sdc
	$(STREAM_CMD) -rd input=$(ORFS_RESULTS)/6_final.gds -rd output=$(FINAL_DIR)/adm_slice.gds \
	    -r flow/gds_pins.py
	$(call mark_done,final,$(FINAL_HASH))

# ----------------------------------------------------------------------------
# Checks and picture
# ----------------------------------------------------------------------------

CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) VIEW_DIR=$(BUILD)/views FLOW_CONFIG=$(FLOW_CONFIG) \
            SYNTH_NETLIST=$(BUILD)/synth/adm_slice.v CLOCK_REPORT_CMD="$(VIEWER_CMD)"

# Each stage is checked, and any failure fails the target. The built trees
# are held to the route gate on the clock tree stage's DEF.
check-floorplan: $(STAMPS)/cts.$(CTS_HASH)
	status=0; \
	$(CHECK_ENV) CHECK_STAGE=floorplan PLACED_DEF=$(BUILD)/adm_slice_floorplan.def \
	    $(VIEWER_CMD) scripts/check_floorplan.tcl || status=1; \
	$(CHECK_ENV) CHECK_STAGE=placed PLACED_DEF=$(BUILD)/adm_slice_placed.def \
	    $(VIEWER_CMD) scripts/check_floorplan.tcl || status=1; \
	$(CHECK_ENV) CHECK_STAGE=cts PLACED_DEF=$(BUILD)/adm_slice_cts.def \
	    $(VIEWER_CMD) scripts/check_floorplan.tcl || status=1; \
	exit $$status

# Delay cells ahead of the core taps must fail the clock tree item.
check-floorplan-clock-negative: $(STAMPS)/cts.$(CTS_HASH)
	$(CLOCK_ENV) BAD_DEF=$(BUILD)/bad_clock_tree.def $(VIEWER_CMD) tests/cases/clock_tap_delay.tcl
	$(CHECK_ENV) CHECK_STAGE=cts PLACED_DEF=$(BUILD)/bad_clock_tree.def \
	    $(VIEWER_CMD) scripts/check_floorplan.tcl > $(BUILD)/bad_clock_tree.log 2>&1 || true
	if grep -E '^FAIL  clock_tree .*failed: .*insertion core' $(BUILD)/bad_clock_tree.log; then \
	    echo "check-floorplan failed the clock tree item on the delayed taps, as it should"; \
	else \
	    echo "check-floorplan passed delayed core taps"; exit 1; \
	fi

# The routed layout is held to 45% like every stage, fill cells left out.
check-floorplan-routed: $(STAMPS)/route.$(ROUTE_HASH)
	$(CHECK_ENV) CHECK_STAGE=routed PLACED_DEF=$(BUILD)/adm_slice_route.def \
	    $(VIEWER_CMD) scripts/check_floorplan.tcl

# Extra buffers of 10% of the core must fail the utilization item. The match
# asks for 50% or more, because a layout can already fail on its own.
UTILIZATION_DEF ?= $(BUILD)/adm_slice_route.def

check-floorplan-utilization-negative: $(if $(filter $(BUILD)/adm_slice_route.def,$(UTILIZATION_DEF)),$(STAMPS)/route.$(ROUTE_HASH))
	$(CHECK_ENV) PLACED_DEF=$(UTILIZATION_DEF) BAD_DEF=$(BUILD)/bad_utilization.def \
	    $(VIEWER_CMD) tests/cases/utilization_extra_cells.tcl
	$(CHECK_ENV) CHECK_STAGE=routed PLACED_DEF=$(BUILD)/bad_utilization.def \
	    $(VIEWER_CMD) scripts/check_floorplan.tcl > $(BUILD)/bad_utilization.log 2>&1 || true
	if grep -E '^FAIL  utilization +([5-9][0-9]|100)\.[0-9]% of the L-shaped core' $(BUILD)/bad_utilization.log; then \
	    echo "check-floorplan failed the utilization item on the extra cells, as it should"; \
	else \
	    echo "check-floorplan passed 0.69 mm2 of extra cells"; exit 1; \
	fi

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

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

CI_CONSTRAINTS := $(FLOW_SDC) constraints/adm_slice_stm16.sdc constraints/adm_slice_stm4.sdc \
                  constraints/adm_slice_shift.sdc

# Every constraint file is read on the placed design in a session of its
# own, and any failure fails the target after all have run. The floorplan
# check honours the open list, as the landing steps do.
ci-flow: $(STAMPS)/place.$(PLACE_HASH)
	status=0; \
	for sdc in $(CI_CONSTRAINTS); do \
	    $(CHECK_ENV) PLACED_DEF=$(BUILD)/adm_slice_placed.def CI_SDC=$$sdc \
	        $(VIEWER_CMD) scripts/ci_flow_check.tcl || status=1; \
	done; \
	scripts/own_check.sh floorplan $(MAKE) --no-print-directory check-floorplan || status=1; \
	exit $$status

EQUIV_LIBS := $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib \
              $(foreach macro,$(SRAM_MACROS),$(BUILD)/views/$(macro).lib)

# The placed netlist by default; EQUIV_NETLIST=$(BUILD)/synth/adm_slice.v
# checks the synthesized one, which the build stages guide more closely.
EQUIV_NETLIST ?= $(BUILD)/adm_slice_placed.v

equivalence: $(STAMPS)/place.$(PLACE_HASH)
	$(EQUIV_CMD) $(EQUIV_NETLIST) $(BUILD)/synth/stages $(BUILD)/equivalence $(THREADS) \
	    $(EQUIV_LIBS) -- $(RTL_FILES)

early: $(STAMPS)/place.$(PLACE_HASH)
	$(PIN) $(SIGNOFF_CMD) run signoff/adm_slice.toml --early $(BUILD)/adm_slice_placed.def \
	    --out build/signoff/early

# ----------------------------------------------------------------------------
# Clock trees by mode
# ----------------------------------------------------------------------------

CLOCK_DEF ?= $(BUILD)/adm_slice_cts.def
CLOCK_SPEF ?=
CLOCK_ENV  = PLATFORM_DIR=$(PLATFORM_DIR) VIEW_DIR=$(BUILD)/views CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$(CLOCK_SPEF)

clock-report:
	status=0; \
	for mode in stm16 stm4 shift; do \
	    $(CLOCK_ENV) CLOCK_MODE=$$mode $(VIEWER_CMD) scripts/clock_report.tcl \
	        | grep -E '^(PASS|FAIL|INFO)|clock_report' || status=1; \
	done; \
	exit $$status

# Wire values of the estimates, fitted to a sign-off run's extraction
LAYOUT_NAME ?=

rc-fit:
	$(PIN) python3 scripts/rc_fit.py --def $(FINAL_DIR)/adm_slice.def \
	    --spef slow=$(SIGNOFF_DIR)/parasitics/ss_100C_1v60.spef \
	    --spef typical=$(SIGNOFF_DIR)/parasitics/tt_025C_1v80.spef \
	    --spef fast=$(SIGNOFF_DIR)/parasitics/ff_n40C_1v95.spef \
	    --platform $(PLATFORM_DIR)/setRC.tcl --layout "$(LAYOUT_NAME)" --output flow/set_rc.tcl

# Clock and slack figures of the layout from the flow's estimates, its own
# extraction and the sign-off's parasitics
CORRELATION_DIR ?= $(BUILD)/correlation
DESIGN_LABEL    ?= final layout

correlation: $(STAMPS)/final.$(FINAL_HASH)
	CTS_DEF=$(BUILD)/adm_slice_cts.def GRT_DEF=$(BUILD)/adm_slice_grt.def \
	FINAL_DEF=$(FINAL_DIR)/adm_slice.def SIGNOFF_PARASITICS=$(SIGNOFF_DIR)/parasitics \
	VIEW_DIR=$(BUILD)/views PLATFORM_DIR=$(PLATFORM_DIR) JOBS=$(THREADS) \
	REPORT_CMD="$(VIEWER_EXE) -no_init -exit" \
	$(PIN) scripts/correlation.sh $(CORRELATION_DIR) "$(DESIGN_LABEL)"

# Setup slack of every endpoint, the tree-stage estimate against the routed
# layout on the sign-off's slow-corner parasitics. The inputs are checked by
# the script, so the target never rebuilds a build folder that an earlier
# release left.
SLACK_COMPARE_DIR ?= $(BUILD)/slack_compare

slack-compare:
	PLATFORM_DIR=$(PLATFORM_DIR) JOBS=$(THREADS) THREADS=1 \
	ESTIMATE_CMD="$(PNR_CMD)" ROUTED_CMD="$(VIEWER_CMD)" \
	$(PIN) scripts/slack_compare.sh $(BUILD) $(SIGNOFF_DIR)/parasitics/ss_100C_1v60.spef \
	    $(SLACK_COMPARE_DIR) "$(DESIGN_LABEL)"

# Power by cell group in stm16 and stm4, from the sign-off's power check on
# the STM-16 workload (the run that make signoff makes ahead of the whole
# sign-off) and on the STM-4 run, each in a folder of its own
POWER_STM16_DIR ?= build/signoff/activity
POWER_STM4_DIR  ?= build/signoff/power_stm4
POWER_LABEL     ?= final
POWER_TABLE     ?= $(BUILD)/power_$(POWER_LABEL).rst
# Standard cells in stm16 at least 10% below release 1.2's 86.317 mW
POWER_MOST_MW   ?= 77.685

power-stm4: $(STAMPS)/final.$(FINAL_HASH)
	$(PIN) $(SIGNOFF_CMD) run signoff/adm_slice.toml --only power -j $(THREADS) \
	    -D power_mode=stm4 -D power_workload=test=stm4 --out $(POWER_STM4_DIR)

power-table:
	scripts/power_table.py --layout "$(POWER_LABEL)" $(BUILD)/synth/adm_slice.v $(FINAL_DIR)/adm_slice.def \
	    --run stm16=$(POWER_STM16_DIR) --run stm4=$(POWER_STM4_DIR) -o $(POWER_TABLE) \
	    --most-mw $(POWER_MOST_MW)

# Size tables and the list of spare groups of the final layout, included in
# the specification
size-tables: $(STAMPS)/final.$(FINAL_HASH)
	scripts/size_table.py $(BUILD)/synth/adm_slice.v $(FINAL_DIR)/adm_slice.def \
	    --stage placed=$(BUILD)/adm_slice_placed.def --stage tree=$(BUILD)/adm_slice_cts.def \
	    > doc/size_tables.rst
	scripts/spare_table.py $(FINAL_DIR)/adm_slice.def doc/spare_cells.rst

# First cell of every port and its distance from the pin
port-table: $(STAMPS)/final.$(FINAL_HASH)
	PLATFORM_DIR=$(PLATFORM_DIR) VIEW_DIR=$(BUILD)/views PORT_DEF=$(FINAL_DIR)/adm_slice.def \
	    $(VIEWER_CMD) scripts/port_table.tcl

# Stage delays of the clock trees against the budget, one report per mode
STAGES_TREES ?= core

clock-stages:
	for mode in stm16 stm4 shift; do \
	    $(CLOCK_ENV) CLOCK_MODE=$$mode CLOCK_TREES="$(STAGES_TREES)" \
	        STAGES_REPORT=$(BUILD)/clock_stages_$$mode.rpt \
	        $(VIEWER_CMD) scripts/clock_stages.tcl > $(BUILD)/clock_stages_$$mode.log 2>&1 \
	        || { grep -E '^FAIL|clock_stages' $(BUILD)/clock_stages_$$mode.log; exit 1; }; \
	    cat $(BUILD)/clock_stages_$$mode.rpt; \
	done

# ----------------------------------------------------------------------------
# Timing of the final layout by mode and corner
# ----------------------------------------------------------------------------

TIMING_ENV = PLATFORM_DIR=$(PLATFORM_DIR) VIEW_DIR=$(BUILD)/views TIMING_DEF=$(FINAL_DIR)/adm_slice.def

# Each corner reads the parasitics of the last whole sign-off run where they
# exist, so the figures and the sign-off's agree.
SIGNOFF_DIR     ?= build/signoff/adm_slice
CORNER_SPEF      = $(firstword $(wildcard $(SIGNOFF_DIR)/parasitics/$(1).spef) $(FINAL_DIR)/adm_slice_$(1).spef)

timing-report: $(STAMPS)/final.$(FINAL_HASH)
	for mode in stm16 stm4 shift; do \
	    for corner in slow:ss_100C_1v60 typical:tt_025C_1v80 fast:ff_n40C_1v95; do \
	        name=$${corner%%:*}; \
	        case $$name in \
	            slow) spef="$(call CORNER_SPEF,ss_100C_1v60)";; \
	            typical) spef="$(call CORNER_SPEF,tt_025C_1v80)";; \
	            fast) spef="$(call CORNER_SPEF,ff_n40C_1v95)";; \
	        esac; \
	        $(TIMING_ENV) TIMING_SPEF=$$spef TIMING_MODE=$$mode TIMING_CORNER=$$name \
	            $(VIEWER_CMD) scripts/timing_report.tcl | sed -n '/^TIMING/,$$p'; \
	    done; \
	done | tee $(FINAL_DIR)/timing.rpt

# Delay cells ahead of the line tap must fail the report.
clock-report-negative:
	$(CLOCK_ENV) BAD_DEF=$(BUILD)/bad_clock.def $(VIEWER_CMD) tests/cases/clock_delay_cell.tcl
	if $(MAKE) --no-print-directory clock-report CLOCK_DEF=$(BUILD)/bad_clock.def; then \
	    echo "clock-report passed a bad tree"; exit 1; \
	else \
	    echo "clock-report failed the bad tree, as it should"; \
	fi

# A SPEF whose header names a slash divider leaves the clock muxes' nets
# without wire, which the parasitics item must fail.
clock-report-parasitics-negative:
	sed '1,20s/^\*DIVIDER |$$/*DIVIDER \//' $(CLOCK_SPEF) > $(BUILD)/bad_divider.spef
	if $(CLOCK_ENV) CLOCK_SPEF=$(BUILD)/bad_divider.spef CLOCK_MODE=stm16 \
	    $(VIEWER_CMD) scripts/clock_report.tcl > $(BUILD)/bad_divider.log 2>&1; then \
	    echo "clock-report passed a SPEF read without the mux nets"; exit 1; \
	elif grep '^FAIL  parasitics' $(BUILD)/bad_divider.log; then \
	    echo "clock-report failed the parasitics item, as it should"; \
	else \
	    echo "clock-report failed without naming the parasitics"; exit 1; \
	fi

# A core trunk inverter taken out leaves the sinks below it with an odd count
# of inversions, which the polarity item must fail. The edited netlist
# matches no SPEF, so the bad tree is timed without CLOCK_SPEF.
clock-report-polarity-negative:
	$(CLOCK_ENV) BAD_DEF=$(BUILD)/bad_polarity.def $(VIEWER_CMD) tests/cases/clock_polarity_odd.tcl
	if $(CLOCK_ENV) CLOCK_DEF=$(BUILD)/bad_polarity.def CLOCK_SPEF= CLOCK_MODE=stm16 \
	    $(VIEWER_CMD) scripts/clock_report.tcl > $(BUILD)/bad_polarity.log 2>&1; then \
	    echo "clock-report passed a tree with an odd count of inversions"; exit 1; \
	elif grep '^FAIL  polarity' $(BUILD)/bad_polarity.log; then \
	    echo "clock-report failed the polarity item, as it should"; \
	else \
	    echo "clock-report failed without naming the polarity"; exit 1; \
	fi

# An antenna load gate on a core tap's input net must fail the report.
clock-report-antenna-negative:
	$(CLOCK_ENV) BAD_DEF=$(BUILD)/bad_antenna.def $(VIEWER_CMD) tests/cases/clock_antenna_load.tcl
	if $(CLOCK_ENV) CLOCK_DEF=$(BUILD)/bad_antenna.def CLOCK_SPEF= CLOCK_MODE=stm16 \
	    $(VIEWER_CMD) scripts/clock_report.tcl > $(BUILD)/bad_antenna.log 2>&1; then \
	    echo "clock-report passed an antenna load gate on a clock net"; exit 1; \
	elif grep '^FAIL  antenna_cells' $(BUILD)/bad_antenna.log; then \
	    echo "clock-report failed the antenna item, as it should"; \
	else \
	    echo "clock-report failed without naming the antenna cells"; exit 1; \
	fi

picture: $(STAMPS)/place.$(PLACE_HASH)
	PLATFORM_DIR=$(PLATFORM_DIR) VIEW_DIR=$(BUILD)/views PLACED_DEF=$(BUILD)/adm_slice_placed.def \
	IMAGE=runs/placed.png QT_QPA_PLATFORM=offscreen $(VIEWER_CMD) flow/picture.tcl

layout-picture: $(STAMPS)/final.$(FINAL_HASH)
	PLATFORM_DIR=$(PLATFORM_DIR) VIEW_DIR=$(BUILD)/views ROUTED_DEF=$(FINAL_DIR)/adm_slice.def \
	IMAGE=runs/layout.png QT_QPA_PLATFORM=offscreen $(VIEWER_CMD) flow/picture_routed.tcl

clean:
	rm -rf $(BUILD)

include tests/select_change/select_change.mk
include ci.mk
include tests/four_state/four_state.mk
include tests/scan_flush/scan_flush.mk
include handoff.mk
