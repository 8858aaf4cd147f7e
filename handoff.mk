# ============================================================================
# handoff.mk
# Hand-off views of the hardened block from the final layout
# ============================================================================

# The views are built from a finished layout in $(BUILD)/final and never
# start the flow: only the layout files, the SRAM views, the constraints and
# the scripts are prerequisites.

HANDOFF_DIR      := $(BUILD)/handoff
HANDOFF_WORK     := $(HANDOFF_DIR)/work
HANDOFF_MODES    := stm16 stm4 shift
HANDOFF_CORNERS  := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_SLOW     := ss_100C_1v60
HANDOFF_MODELS   := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),adm_slice_$(mode)_$(corner)))
HANDOFF_SIGNOFF  ?= build/signoff/adm_slice
HANDOFF_PYTHON   ?= python3
KLAYOUT_PYTHON   ?= $(or $(PYTHON_EXE),python3)

FINAL_DEF        := $(FINAL_DIR)/adm_slice.def
SRAM_VIEWS       := $(wildcard $(BUILD)/views/*.lef $(BUILD)/views/*.lib)
TECH_LEF         := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF         := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
MODE_SDC_FILES   := $(foreach mode,$(HANDOFF_MODES),constraints/adm_slice_$(mode).sdc) constraints/adm_slice_common.sdc
HANDOFF_TEXT     := scripts/handoff/def_text.py

# Extraction rules by corner, as the sign-off takes them: the kit's max,
# nominal and min rules for the slow, typical and fast corners
RCX_DIR                       := $(PDK_ROOT)/sky130A/libs.tech/openlane
RCX_RULES_ss_100C_1v60        := $(RCX_DIR)/rules.openrcx.sky130A.max.calibre
RCX_RULES_tt_025C_1v80        := $(RCX_DIR)/rules.openrcx.sky130A.nom.calibre
RCX_RULES_ff_n40C_1v95        := $(RCX_DIR)/rules.openrcx.sky130A.min.calibre

HANDOFF_COMMITTED := adm_slice.lef $(addsuffix .lib,$(HANDOFF_MODELS)) \
                     $(foreach mode,$(HANDOFF_MODES),adm_slice_$(mode).sdc) \
                     adm_slice_pins.tsv adm_slice_sram_power.tsv
HANDOFF_BUILT     := $(HANDOFF_COMMITTED) adm_slice.gds adm_slice.v adm_slice.pg.v \
                     $(foreach corner,$(HANDOFF_CORNERS),adm_slice.$(corner).spef)
HANDOFF_VIEWS     := $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_BUILT))

HANDOFF_ENV = PLATFORM_DIR=$(PLATFORM_DIR) VIEW_DIR=$(BUILD)/views FINAL_DEF=$(FINAL_DEF) \
              HANDOFF_WORK=$(HANDOFF_WORK)

# Each tool step runs into its own log, shows the log's end when it fails,
# and records its time in seconds
timed  = /usr/bin/time -f %e -o $(HANDOFF_WORK)/$(1).seconds
logged = > $(HANDOFF_WORK)/$(1).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1).log; exit 1; }

.PHONY: handoff handoff-views handoff-check handoff-check-negative

handoff: $(HANDOFF_VIEWS)
	@for file in $(HANDOFF_WORK)/*.seconds; do \
	    printf '%-40s %8s s\n' "$$(basename $$file .seconds)" "$$(cat $$file)"; \
	done

# The committed copies change only by this target, so that the sign-off
# compares them with a rebuild and never with themselves.
handoff-views: $(HANDOFF_VIEWS)
	mkdir -p views
	cp $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_COMMITTED)) views/

$(HANDOFF_WORK):
	mkdir -p $@

# ----------------------------------------------------------------------------
# GDS with the SRAM macros merged
# ----------------------------------------------------------------------------

$(HANDOFF_DIR)/adm_slice.gds $(HANDOFF_WORK)/channels.txt $(HANDOFF_WORK)/exact.txt &: \
        $(FINAL_DIR)/adm_slice.gds $(FINAL_DEF) scripts/handoff/gds_view.py $(HANDOFF_TEXT) | $(HANDOFF_WORK)
	cp $(FINAL_DIR)/adm_slice.gds $(HANDOFF_DIR)/adm_slice.gds
	$(call timed,gds) $(PIN) $(KLAYOUT_PYTHON) scripts/handoff/gds_view.py \
	    --gds $(HANDOFF_DIR)/adm_slice.gds --def $(FINAL_DEF) --tech-lef $(TECH_LEF) \
	    $(addprefix --macro ,$(SRAM_MACROS)) --exact-layer met5 \
	    --channels $(HANDOFF_WORK)/channels.txt --exact $(HANDOFF_WORK)/exact.txt $(call logged,gds)

# ----------------------------------------------------------------------------
# Abstract and netlists
# ----------------------------------------------------------------------------

$(HANDOFF_WORK)/abstract_raw.lef $(HANDOFF_WORK)/port_pins.txt \
$(HANDOFF_DIR)/adm_slice.v $(HANDOFF_DIR)/adm_slice.pg.v &: \
        $(FINAL_DEF) $(SRAM_VIEWS) scripts/handoff/physical.tcl | $(HANDOFF_WORK)
	$(HANDOFF_ENV) HANDOFF_NETLIST=$(HANDOFF_DIR)/adm_slice.v HANDOFF_PG_NETLIST=$(HANDOFF_DIR)/adm_slice.pg.v \
	$(call timed,physical) $(VIEWER_CMD) -threads $(THREADS) scripts/handoff/physical.tcl $(call logged,physical)

$(HANDOFF_DIR)/adm_slice.lef: $(HANDOFF_WORK)/abstract_raw.lef $(HANDOFF_WORK)/port_pins.txt \
        $(HANDOFF_WORK)/channels.txt $(HANDOFF_WORK)/exact.txt $(MODE_SDC_FILES) \
        scripts/handoff/abstract_lef.py $(HANDOFF_TEXT)
	$(HANDOFF_PYTHON) scripts/handoff/abstract_lef.py --raw $(HANDOFF_WORK)/abstract_raw.lef \
	    --def $(FINAL_DEF) --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) \
	    $(addprefix --cell-lef ,$(filter %.lef,$(SRAM_VIEWS))) --port-pins $(HANDOFF_WORK)/port_pins.txt \
	    --channels $(HANDOFF_WORK)/channels.txt --exact $(HANDOFF_WORK)/exact.txt \
	    $(addprefix --sdc ,$(filter-out %common.sdc,$(MODE_SDC_FILES))) \
	    $(addprefix --full-layer ,li1 met1 met2 met3 met4) --out $@

# ----------------------------------------------------------------------------
# Parasitics by corner
# ----------------------------------------------------------------------------

# The extractor writes the SPEF with a slash divider, while some flat names
# hold slashes of their own. The design is flat, so its divider becomes a bar
# and every name is read whole.
define spef_rule
$(HANDOFF_DIR)/adm_slice.$(1).spef: $(FINAL_DEF) $(SRAM_VIEWS) scripts/handoff/extract.tcl | $(HANDOFF_WORK)
	$(HANDOFF_ENV) EXTRACT_CORNER=$(1) EXTRACT_RULES=$(RCX_RULES_$(1)) EXTRACT_SPEF=$$@ \
	$$(call timed,extract_$(1)) $$(VIEWER_CMD) -threads $$(THREADS) scripts/handoff/extract.tcl $$(call logged,extract_$(1))
	sed -i '1,20s/^\*DIVIDER \/$$$$/*DIVIDER |/' $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call spef_rule,$(corner))))

# ----------------------------------------------------------------------------
# Timing models and clock arrivals by mode and corner
# ----------------------------------------------------------------------------

define model_rule
$(HANDOFF_WORK)/adm_slice_$(1)_$(2).lib $(HANDOFF_WORK)/arrivals_$(1)_$(2).txt \
$(HANDOFF_WORK)/sram_ports_$(1)_$(2).txt &: $(HANDOFF_DIR)/adm_slice.$(2).spef $(MODE_SDC_FILES) \
        scripts/handoff/timing_model.tcl
	$(HANDOFF_ENV) MODEL_MODE=$(1) MODEL_CORNER=$(2) MODEL_SPEF=$(HANDOFF_DIR)/adm_slice.$(2).spef \
	$$(call timed,model_$(1)_$(2)) $$(VIEWER_CMD) -threads $$(THREADS) scripts/handoff/timing_model.tcl \
	    $$(call logged,model_$(1)_$(2))

$(HANDOFF_DIR)/adm_slice_$(1)_$(2).lib: $(HANDOFF_WORK)/adm_slice_$(1)_$(2).lib \
        $(HANDOFF_WORK)/sram_ports_$(1)_$(2).txt scripts/handoff/liberty_view.py $(HANDOFF_TEXT)
	$(HANDOFF_PYTHON) scripts/handoff/liberty_view.py --model $(HANDOFF_WORK)/adm_slice_$(1)_$(2).lib \
	    --sram-ports $(HANDOFF_WORK)/sram_ports_$(1)_$(2).txt --mode $(1) --corner $(2) \
	    --sdc constraints/adm_slice_$(1).sdc --def $(FINAL_DEF) --out $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call model_rule,$(mode),$(corner)))))

# ----------------------------------------------------------------------------
# Stand-alone constraints by mode
# ----------------------------------------------------------------------------

define sdc_rule
$(HANDOFF_DIR)/adm_slice_$(1).sdc: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/arrivals_$(1)_$(corner).txt) \
        $(MODE_SDC_FILES) scripts/handoff/handoff_sdc.py $(HANDOFF_TEXT)
	$(HANDOFF_PYTHON) scripts/handoff/handoff_sdc.py --mode-sdc constraints/adm_slice_$(1).sdc \
	    $(foreach corner,$(HANDOFF_CORNERS),--arrivals $(HANDOFF_WORK)/arrivals_$(1)_$(corner).txt) \
	    --helper $(SDC_HELPER_DIR)/sdc.tcl --def $(FINAL_DEF) --default-corner $(HANDOFF_SLOW) --out $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call sdc_rule,$(mode))))

# ----------------------------------------------------------------------------
# Pin order and SRAM power
# ----------------------------------------------------------------------------

$(HANDOFF_DIR)/adm_slice_pins.tsv: $(FINAL_DEF) scripts/handoff/pin_order.py $(HANDOFF_TEXT) | $(HANDOFF_WORK)
	$(HANDOFF_PYTHON) scripts/handoff/pin_order.py --def $(FINAL_DEF) --tech-lef $(TECH_LEF) --out $@

# The workload's activity and the figures that the power and IR checks used
# come from a sign-off run of this layout, which the script confirms.
$(HANDOFF_DIR)/adm_slice_sram_power.tsv: $(FINAL_DEF) $(HANDOFF_SIGNOFF)/report.json doc/specification.rst \
        signoff/adm_slice.limits.toml signoff/adm_slice.power.toml scripts/handoff/sram_power.py \
        $(HANDOFF_TEXT) | $(HANDOFF_WORK)
	$(HANDOFF_PYTHON) scripts/handoff/sram_power.py --spec doc/specification.rst \
	    --config signoff/adm_slice.limits.toml --config signoff/adm_slice.power.toml \
	    --signoff-run $(HANDOFF_SIGNOFF) --def $(FINAL_DEF) --out $@

# ----------------------------------------------------------------------------
# Read-back check
# ----------------------------------------------------------------------------

HANDOFF_CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) VIEW_DIR=$(BUILD)/views FINAL_DEF=$(FINAL_DEF) \
                    CHECK_NETLIST=$(HANDOFF_DIR)/adm_slice.v CHECK_CORNERS="$(HANDOFF_CORNERS)"
HANDOFF_CHECK     = $(VIEWER_CMD) scripts/handoff/check_views.tcl | grep -E '^(PASS|FAIL|check_views)'

# One session a mode; every mode is checked, and any failure fails the target
check_modes = status=0; \
              for mode in $(HANDOFF_MODES); do \
                  CHECK_DIR=$(1) CHECK_MODE=$$mode $(HANDOFF_CHECK_ENV) $(HANDOFF_CHECK) || status=1; \
              done; \
              exit $$status

handoff-check: $(HANDOFF_VIEWS)
	$(call check_modes,$(HANDOFF_DIR))

# A truncated model, a renamed port in a mode's constraints and a pin taken
# out of the abstract must each fail the check, on the damaged view's own item.
handoff-check-negative: $(HANDOFF_VIEWS)
	status=0; \
	for damage in lib:liberty sdc:sdc lef:lef; do \
	    item=$${damage%%:*}; kind=$${damage#*:}; copy=$(HANDOFF_WORK)/damaged_$$kind; \
	    $(HANDOFF_PYTHON) tests/cases/handoff_damage.py $(HANDOFF_DIR) $$copy $$kind; \
	    if ($(call check_modes,$$copy)) > $$copy.log; then \
	        echo "handoff-check passed a damaged $$kind view"; status=1; \
	    elif grep "^FAIL  $$item/" $$copy.log; then \
	        echo "handoff-check failed the damaged $$kind view, as it should"; \
	    else \
	        echo "handoff-check failed without naming the damaged $$kind view"; status=1; \
	    fi; \
	done; \
	exit $$status
