# ============================================================================
# synth.tcl
# Synthesis of adm_slice with gatesyn
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs from make
# ----------------------------------------------------------------------------

set top          $env(DESIGN_NAME)
set rtl_files    $env(SYNTH_RTL)
set sdc_file     $env(SYNTH_SDC)
set netlist      $env(SYNTH_OUTPUT)
set interpreters $env(INTERPRETERS)
set report_dir   [file dirname $netlist]

set_thread_count $env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The slow corner sets the time unit, so it is read first and the SRAMs'
# run-time views last.
read_liberty -dont_use $env(DONT_USE_CELLS) $env(SLOW_LIB)
read_liberty $env(SRAM_LIBS)

read_lef -tech $env(TECH_LEF)
read_lef -library $env(SC_LEF)
read_lef -library $env(SRAM_LEFS)

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers keep their names and polarity from the RTL, so that the layout,
# the scan scripts and the equivalence check find them as written.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Synchronizers and clock roots stay as modules: the scan scripts find the
# flops to leave out by these modules.
set_keep_hierarchy adm_sync adm_reset_sync adm_clk_mux adm_clk_scan_mux

# ----------------------------------------------------------------------------
# Read and build
# ----------------------------------------------------------------------------

read_rtl -top $top -parameter INTERPRETERS=$interpreters $rtl_files
# The constraints source the sign-off helper and their own mode files
read_sdc -read_dir $env(SDC_HELPER_DIR) $sdc_file

# Clocks scaled for synthesis alone (SYNTH_PERIOD_SCALE in tools.mk)
set period_scale $env(SYNTH_PERIOD_SCALE)
foreach clock [get_clocks *] {
    set period [expr {[get_property $clock period] * $period_scale}]
    create_clock -name [get_name $clock] -period $period [get_property $clock sources]
}

synthesize -effort medium -stages $report_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_design_area > $report_dir/area.rpt
report_cell_usage -flat > $report_dir/cells.rpt
report_checks -path_count 5 > $report_dir/timing.rpt
report_wns > $report_dir/wns.rpt

write_netlist $netlist
