# ============================================================================
# config.mk
# OpenROAD-flow-scripts settings for adm_slice
# ============================================================================

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(PROJECT_ROOT)/tools/tools.mk

export DESIGN_NAME              = adm_slice
export DESIGN_NICKNAME          = adm_slice
export PLATFORM                 = sky130hd
export OPENROAD_EXE             = $(PNR_EXE)
export NUM_CORES                = $(THREADS)

BUILD_DIR   ?= $(PROJECT_ROOT)/build/flow
KIT_LIB_DIR  = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
VIEW_DIR     = $(BUILD_DIR)/views
SRAM_MACROS  = sky130_sram_1kbyte_1rw1r_8x1024_8 \
               sky130_sram_2kbyte_1rw1r_32x512_8 \
               sky130_sram_1kbyte_1rw1r_32x256_8

# ----------------------------------------------------------------------------
# Netlist, constraints and views
# ----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES      = $(BUILD_DIR)/synth/adm_slice.v
export VERILOG_FILES            = $(SYNTH_NETLIST_FILES)
export SDC_FILE                ?= $(PROJECT_ROOT)/constraints/adm_slice_flow.sdc
export OPENROAD_HIERARCHICAL    = 1

export ADDITIONAL_LEFS          = $(foreach macro,$(SRAM_MACROS),$(VIEW_DIR)/$(macro).lef)
export ADDITIONAL_LIBS          = $(foreach macro,$(SRAM_MACROS),$(VIEW_DIR)/$(macro).lib)
export ADDITIONAL_GDS           = $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(macro).gds)

# Wires are estimated with values fitted to the sign-off's extraction and
# extracted with the same rules, so the flow and the sign-off agree
# (runs/correlation.rst).
export LAYER_PARASITICS_FILE    = $(PROJECT_ROOT)/flow/set_rc.tcl
export RCX_RULES                = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# The SRAMs have a typical view only, so it stands in at both corners.
export CORNERS                  = slow fast
export SLOW_LIB_FILES           = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES           = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# L-shaped outline: core box 3,230 x 2,610 um with a 1,292 x 1,175 um notch at
# the southwest corner for the SerDes, and a 10 um margin to the die. The
# sizes follow runs/outline_size.rst.
export DIE_AREA                 = 0 1175 1292 1175 1292 0 3250 0 3250 2630 0 2630
export CORE_AREA                = 10 1185 1302 1185 1302 10 3240 10 3240 2620 10 2620

export FOOTPRINT_TCL            = $(PROJECT_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL       = $(PROJECT_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL      = $(PROJECT_ROOT)/flow/macros.tcl
export TAPCELL_TCL              = $(PROJECT_ROOT)/flow/taps.tcl
export PDN_TCL                  = $(PROJECT_ROOT)/flow/pdn.tcl
export POST_PDN_TCL             = $(PROJECT_ROOT)/flow/power_sources.tcl
export MACRO_PLACE_HALO         = 10 10
export TIE_SEPARATION           = 5

# Synthesis buffers are taken out here, as timing-driven placement takes
# them out anyway, and the floorplan's own setup repair, which sized up
# about 1,200 cells against no wire at all, is left out.
export REMOVE_ABC_BUFFERS       = 1

# Signals route on met1 to met4, and met4 and met5 carry the grid. The stock
# layer script is left out, so these settings reach the router unchanged.
export MIN_ROUTING_LAYER        = met1
export MAX_ROUTING_LAYER        = met4
export MIN_CLK_ROUTING_LAYER    = met3
export FASTROUTE_TCL            =
export ROUTING_LAYER_ADJUSTMENT = 0.2
export IO_PLACER_H              = met3
export IO_PLACER_V              = met2

# Feed points for sign-off
export POWER_SOURCES            = $(BUILD_DIR)/power.sources.toml

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY            = 0.50
export GPL_TIMING_DRIVEN        = 1
export GPL_ROUTABILITY_DRIVEN   = 0
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/clock_roots.tcl
export POST_GLOBAL_PLACE_TCL    = $(PROJECT_ROOT)/flow/global_place_post.tcl
export PRE_DETAIL_PLACE_TCL     = $(PROJECT_ROOT)/flow/padding.tcl
export SCAN_CHAINS              = 8
export SKIP_REPORT_METRICS      = 1

include $(PROJECT_ROOT)/flow/config_late.mk
