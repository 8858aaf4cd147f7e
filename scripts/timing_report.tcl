# ============================================================================
# timing_report.tcl
# Setup and hold of one mode at one corner
# ============================================================================

# Runs in OpenROAD on the final DEF with one corner's Liberty and one mode's
# constraints. TIMING_SPEF names the corner's parasitics, which the whole
# sign-off run writes; where it is missing the session extracts the wires
# with the platform's rules and writes it.

set platform_dir $::env(PLATFORM_DIR)
set view_dir     $::env(VIEW_DIR)
set lib_dir      $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set mode         $::env(TIMING_MODE)
set corner       $::env(TIMING_CORNER)
set libraries    {slow sky130_fd_sc_hd__ss_100C_1v60.lib typical sky130_fd_sc_hd__tt_025C_1v80.lib
                  fast sky130_fd_sc_hd__ff_n40C_1v95.lib}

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

# ----------------------------------------------------------------------------
# Clock-pin slew
# ----------------------------------------------------------------------------

# Every register and macro clock pin, against the specification's 150 ps
set clock_pin_limit 0.150
set worst 0.0
set worst_pin ""
set over 0
set total 0
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew > 1e6} {
        continue
    }
    incr total
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $clock_pin_limit} {
        incr over
    }
}
puts [format "CLOCK_PIN_SLEW %s %s worst %.3f ns at %s, %d of %d pins over %.3f ns" \
    $mode $corner $worst $worst_pin $over $total $clock_pin_limit]
