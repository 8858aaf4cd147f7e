# ============================================================================
# cts_post.tcl
# Constraints over the built trees, then timing repair
# ============================================================================

# The port budgets count from the mean clock arrival at the port registers,
# which the constraints can only find once the trees exist.
set ::clock_tree_built 1
source $::env(FLOW_SDC_PATH)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] padding.tcl]

estimate_parasitics -placement
report_clock_latency

# ----------------------------------------------------------------------------
# Balance of the core taps
# ----------------------------------------------------------------------------

# The builder balances the tree below each tap but not the taps against one
# another, so a tap whose sinks come early gets delay cells ahead of it until
# the middle of its arrivals lines up with the latest tap's.
proc tap_arrivals {tap} {
    set block [ord::get_db_block]
    set queue [list [[[$block findInst $tap] findITerm X] getNet]]
    set earliest 1e9
    set latest -1e9
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf|dlygate)_} $master]} {
                lappend queue [[$inst findITerm [expr {[regexp {inv} $master] ? "Y" : "X"}]] getNet]
            } elseif {[regexp {dlclkp} $master] && $pin eq "CLK"} {
                lappend queue [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^(CLK|CLK_N|clk0|clk1)$} $pin]} {
                set arrival [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
                if {$arrival ne "" && $arrival < 1e6} {
                    set earliest [expr {min($earliest, $arrival)}]
                    set latest [expr {max($latest, $arrival)}]
                }
            }
        }
    }
    return [list $earliest $latest]
}

proc tap_middle {tap} {
    lassign [tap_arrivals $tap] earliest latest
    return [expr {($earliest + $latest) / 2.0}]
}

set block [ord::get_db_block]
set taps {}
foreach inst [$block getInsts] {
    if {[regexp {^core_tap_[a-z]+$} [$inst getName]]} {
        lappend taps [$inst getName]
    }
}
proc delay_tap {tap master name} {
    set block [ord::get_db_block]
    set tap_inst [$block findInst $tap]
    set input [$tap_inst findITerm A]
    set net [$input getNet]
    lassign [$tap_inst getLocation] x y
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    $input disconnect
    [$cell findITerm A] connect $net
    set delayed [odb::dbNet_create $block ${name}_out]
    $delayed setSigType CLOCK
    [$cell findITerm X] connect $delayed
    $input connect $delayed
    estimate_parasitics -placement
    return $cell
}

proc undo_delay {tap cell} {
    set block [ord::get_db_block]
    set input [[$block findInst $tap] findITerm A]
    set net [[$cell findITerm A] getNet]
    set delayed [$input getNet]
    $input disconnect
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $delayed
    $input connect $net
    estimate_parasitics -placement
}

# The target is the latest tap as built. A cell that would carry a tap past
# it is taken out again, and the next smaller cell is tried.
set target -1e9
foreach tap $taps {
    set target [expr {max($target, [tap_middle $tap])}]
}
set added 0
foreach tap $taps {
    foreach master {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkbuf_2} {
        while {$target - [tap_middle $tap] > 0.15} {
            set cell [delay_tap $tap $master ${tap}_delay_$added]
            if {[tap_middle $tap] > $target + 0.15} {
                undo_delay $tap $cell
                break
            }
            set_dont_touch [$cell getName]
            incr added
        }
    }
}
foreach tap $taps {
    lassign [tap_arrivals $tap] earliest latest
    puts [format "Tap %-18s arrivals %.3f to %.3f ns" $tap $earliest $latest]
}
puts "Delay cells ahead of the core taps: $added"
global_connect

repair_timing_helper
global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
