# ============================================================================
# timing_report.tcl
# Setup and hold of one mode at one corner
# ============================================================================

# Runs in OpenROAD on the final DEF with one corner's Liberty and one mode's
# constraints, as sign-off does. The first session extracts the wires and
# writes TIMING_SPEF, and later sessions read it.

set platform_dir $::env(PLATFORM_DIR)
set view_dir     $::env(VIEW_DIR)
set lib_dir      $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set mode         $::env(TIMING_MODE)
set corner       $::env(TIMING_CORNER)
set libraries    {slow sky130_fd_sc_hd__ss_100C_1v60.lib fast sky130_fd_sc_hd__ff_n40C_1v95.lib}

read_liberty $lib_dir/[dict get $libraries $corner]
foreach lib [glob $view_dir/*.lib] {
    read_liberty $lib
}
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $view_dir/*.lef] {
    read_lef $lef
}
read_def $::env(TIMING_DEF)

if {[file readable $::env(TIMING_SPEF)]} {
    read_spef $::env(TIMING_SPEF)
} else {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $::env(TIMING_SPEF)
}

# The port budgets count from the mean arrival of the built trees
set ::clock_tree_built 1
read_sdc constraints/adm_slice_$mode.sdc
set_propagated_clock [all_clocks]

puts "TIMING $mode $corner"
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
