# ============================================================================
# timing_report.tcl
# Setup and hold of one mode at one corner
# ============================================================================

# Runs in OpenROAD on the final DEF with one corner's Liberty and one mode's
# constraints. TIMING_SPEF names the corner's parasitics, which the whole
# sign-off run writes. Where that file is missing, a routed layout is
# extracted with the kit's rules of the corner and the sign-off's via
# resistances, and the result is written there. A placed layout is
# estimated with the fitted wire values of flow/set_rc.tcl, on a global
# route of its own where TIMING_GLOBAL_ROUTE is set.

set platform_dir $::env(PLATFORM_DIR)
set view_dir     $::env(VIEW_DIR)
set lib_dir      $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set mode         $::env(TIMING_MODE)
set corner       $::env(TIMING_CORNER)
set libraries    {slow sky130_fd_sc_hd__ss_100C_1v60.lib typical sky130_fd_sc_hd__tt_025C_1v80.lib
                  fast sky130_fd_sc_hd__ff_n40C_1v95.lib}
set rule_sets    {slow max typical nom fast min}
set spef         [expr {[info exists ::env(TIMING_SPEF)] ? $::env(TIMING_SPEF) : ""}]
set global       [expr {[info exists ::env(TIMING_GLOBAL_ROUTE)] && $::env(TIMING_GLOBAL_ROUTE) ne ""}]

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

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set rc_corner $corner
source flow/set_rc.tcl

# Flat names hold slashes of their own, so a SPEF is read with the divider
# that its header names, a bar in the sign-off's files
proc read_flat_spef {path} {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $path] 1]
    sta::set_path_divider $divider
    read_spef $path
    sta::set_path_divider /
}

# The extractor writes a slash divider without escaping the slashes in flat
# names, so its header is changed to a bar before the file is read
proc mark_flat_spef {path} {
    exec sed -i {1,20s/^\*DIVIDER \/$/*DIVIDER |/} $path
}

# The extraction reaches the timer only through the SPEF file it writes
if {$spef ne "" && [file readable $spef]} {
    set parasitics "SPEF $spef"
    read_flat_spef $spef
} elseif {$routed && $spef ne ""} {
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rule_sets $corner].calibre
    set parasitics "extracted, [file tail $rules]"
    foreach {cut ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
        [[ord::get_db_tech] findLayer $cut] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    mark_flat_spef $spef
    read_flat_spef $spef
} elseif {$routed} {
    puts "timing_report: a routed layout needs TIMING_SPEF, to read or to write"
    exit 1
} elseif {$global} {
    # Guides read from a file give no estimate, so the session routes anew
    # with the flow's layers and adjustments
    set parasitics "estimated from global routes"
    source flow/route_setup.tcl
    # The flow's own global route ends with some overflow, which would
    # otherwise stop the session here
    global_route -congestion_iterations 30 -allow_congestion
    estimate_parasitics -global_routing
} else {
    set parasitics "estimated from placement"
    estimate_parasitics -placement
}

# The port budgets count from the mean arrival of the built trees
set ::clock_tree_built 1
read_sdc constraints/adm_slice_$mode.sdc
set_propagated_clock [all_clocks]

puts "TIMING $mode $corner"
puts "PARASITICS $parasitics"
report_worst_slack -max -digits 3
report_tns
report_worst_slack -min -digits 3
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
