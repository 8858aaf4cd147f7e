# ============================================================================
# antennas.tcl
# Antenna repair after the global route
# ============================================================================

source [file join [file dirname [info script]] grt_repair.tcl]

# The SRAM inputs carry a gate area from their run-time LEFs, so long nets
# into the macros are protected here too.
repair_antennas -iterations 5 -ratio_margin 30

# ----------------------------------------------------------------------------
# Clock nets
# ----------------------------------------------------------------------------

# Where a net would take many diodes, the repair puts in a repeater (antbuf)
# or a gate with an open output (antload) instead. On a clock net these add
# delay and load that the trees were not balanced for, so they are taken out
# again and the net gets diodes alone. The clock nets are taken from the
# timer, because the nets between the gates of the clock muxes carry no
# CLOCK type.
proc antenna_cells_on_clocks {} {
    set block [ord::get_db_block]
    set clock_nets [dict create]
    foreach net [sta::find_all_clk_nets] {
        dict set clock_nets $net 1
    }
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            dict set clock_nets $net 1
        }
    }
    set cells {}
    foreach inst [$block getInsts] {
        if {![regexp {(^|/)(antbuf|antload)\d+$} [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[dict exists $clock_nets [$iterm getNet]]} {
                lappend cells $inst
                break
            }
        }
    }
    return $cells
}

# Removal and reroute
set block [ord::get_db_block]
set freed {}
set repeaters 0
set loads 0
global_route -start_incremental
foreach inst [antenna_cells_on_clocks] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend freed [$net getName]
            }
        }
    }
    if {[regexp {antbuf\d+$} [$inst getName]]} {
        remove_buffers [sta::db_to_sta_inst $inst]
        incr repeaters
    } else {
        odb::dbInst_destroy $inst
        incr loads
    }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antennas.rpt
puts "Antenna cells taken off clock nets: $repeaters repeaters, $loads gates with an open output"

# Diodes on the freed nets
#
# On global routes a diode-only repair also takes every violation that the
# detailed router would mend with a bridge, some 1,300 diodes on the data
# nets of this design. Every other net is therefore held under dont_touch,
# which the repair leaves alone, for this one call.
set freed_nets [dict create]
foreach name $freed {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set freed_nets $net 1
    }
}
if {[dict size $freed_nets] > 0} {
    set held {}
    foreach net [$block getNets] {
        if {![dict exists $freed_nets $net] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    # One diode a pin was not always enough: a freed trunk net kept a side
    # area ratio of 4,829 against the 4,408 that its one diode allowed, and
    # the repair at the same margin added no second one. While the check
    # still finds a violation, the repair runs again with a wider margin.
    foreach margin {30 50 70} {
        repair_antennas -diode_only -ratio_margin $margin
        if {[check_antennas] == 0} {
            break
        }
    }
    foreach net $held {
        $net setDoNotTouch 0
    }

    # Where the repair still left a freed net violating, every input pin on
    # it gets diodes of its own, one more a round: each diode_2 raised the
    # allowed side area ratio of that trunk net by about 170, and it needed
    # some 420 more.
    set pin_diodes 0
    set diode [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
    for {set round 1} {$round <= 6 && [check_antennas] > 0} {incr round} {
        global_route -start_incremental
        foreach net [dict keys $freed_nets] {
            if {[check_antennas -net [$net getName]] == 0} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                lassign [[$iterm getInst] getLocation] x y
                set cell [odb::dbInst_create $block $diode "ANTENNA_clock_[incr pin_diodes]"]
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
                [$cell findITerm DIODE] connect $net
            }
        }
        global_connect
        detailed_placement
        global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_clock_diodes.rpt
    }
    puts "Diodes at the pins of freed clock nets that still violated: $pin_diodes"
    set diodes 0
    foreach net [dict keys $freed_nets] {
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
                incr diodes
            }
        }
    }
    puts "Diodes on the freed clock nets: $diodes on [dict size $freed_nets] nets"
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_placement -verbose
set violations [check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log]
if {$violations > 0} {
    utl::error FLW 60 "$violations nets keep antenna violations after the repair"
}

set left [antenna_cells_on_clocks]
if {[llength $left] > 0} {
    set names [lmap inst $left {$inst getName}]
    utl::error FLW 61 "antenna cells left on clock nets: [join [lrange $names 0 9]]"
}
