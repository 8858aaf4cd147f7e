# ============================================================================
# clock_recovery.tcl
# Smaller clock gates, leaves and levels where their sinks have room
# ============================================================================

# The trees are built with leaves sized by their load, clkbuf_16 levels and
# sdlclkp_4 gate copies, and the balance brings the latest sink of every tap
# to the tree's latest. Most sinks stay well below that latest, and the
# cells above them can be smaller. A cell is taken one size down only where
# afterwards every clock pin below it still arrives at least the guard
# before the tree's latest, in the worst mode, at the slow corner on the
# placement estimate. Clock gates take their size from their load alone:
# sdlclkp_1 up to 12 fF and sdlclkp_2 up to 21 fF, which keeps their clock
# pins within 150 ps at the typical corner. Clock pins behind gates are held
# to 0.2 ns of slew at the slow corner (about 0.125 ns typical), those
# behind leaves to 0.225 ns, and nets inside the tree to 0.6 ns. The line
# tree stays as built: in shift it passes the route gate by 17 ps.

if {![info exists ::recovery_guard]} { set ::recovery_guard 0.03 }
if {![info exists ::recovery_mean_rise]} { set ::recovery_mean_rise 0.10 }
set ::recovery_pin_slew  0.20
set ::recovery_leaf_slew 0.225
set ::recovery_tree_slew 0.60
set ::recovery_gate_bands {1 0.012 2 0.021}

# ----------------------------------------------------------------------------
# Cells of a tree
# ----------------------------------------------------------------------------

proc recovery_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# Levels, their leaves and the clock gates that hang on either
proc recovery_cells {prefix} {
    set block [ord::get_db_block]
    set cells [dict create level {} leaf {} gate {}]
    foreach inst [$block getInsts] {
        if {![regexp "^${prefix}_level_\\d+\$" [$inst getName]]} {
            continue
        }
        dict lappend cells level $inst
        foreach iterm [[recovery_output_net $inst] getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[string match *dlclkp* $master]} {
                dict lappend cells gate $load
            } elseif {[regexp "^${prefix}_leaf_\\d+\$" [$load getName]]} {
                dict lappend cells leaf $load
                foreach below [[recovery_output_net $load] getITerms] {
                    if {![$below isOutputSignal] && [string match *dlclkp* [[[$below getInst] getMaster] getName]]} {
                        dict lappend cells gate [$below getInst]
                    }
                }
            }
        }
    }
    return $cells
}

# ----------------------------------------------------------------------------
# Timing of the sinks
# ----------------------------------------------------------------------------

proc recovery_latest {pins} {
    return [lindex [arrival_range $pins] 1]
}

proc recovery_mean {pins} {
    set sum 0.0
    set count 0
    foreach name $pins {
        set arrival [get_property [get_pins $name] arrival_max_rise]
        if {$arrival ne "" && $arrival < 1e6} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : 0.0}]
}

proc recovery_worst_slew {pins} {
    set worst 0.0
    foreach name $pins {
        set slew [get_property [get_pins $name] slew_max]
        if {$slew ne "" && $slew < 1e6} {
            set worst [expr {max($worst, $slew)}]
        }
    }
    return $worst
}

# Input pins on the output net of a cell
proc recovery_loads {inst} {
    set pins {}
    foreach iterm [[recovery_output_net $inst] getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $pins
}

proc recovery_load_cap {inst} {
    set net [recovery_output_net $inst]
    return [get_property [get_nets [$net getName]] capacitance]
}

# ----------------------------------------------------------------------------
# One kind of cell, one size down
# ----------------------------------------------------------------------------

# Size down the cells that NEXT maps to a smaller master, then undo every
# change whose sinks come too late or whose slew breaks its limit, until no
# change needs undoing. Returns the changes kept, as {inst old new}.
proc recovery_step {cells next latest sinks_of slew_limit_of} {
    set db [ord::get_db]
    set tried {}
    foreach inst $cells {
        set old [[$inst getMaster] getName]
        set new [{*}$next $inst $old]
        if {$new eq "" || $new eq $old} {
            continue
        }
        $inst swapMaster [$db findMaster $new]
        lappend tried [list $inst $old $new]
    }
    for {set round 1} {$round <= 4} {incr round} {
        estimate_parasitics -placement
        set kept {}
        set undone 0
        foreach change $tried {
            lassign $change inst old new
            set pins [{*}$sinks_of $inst]
            set late [recovery_latest $pins]
            lassign [{*}$slew_limit_of $inst] slew_pins slew_limit
            if {$late > $latest - $::recovery_guard || [recovery_worst_slew $slew_pins] > $slew_limit} {
                $inst swapMaster [$db findMaster $old]
                incr undone
            } else {
                lappend kept $change
            }
        }
        set tried $kept
        if {$undone == 0} {
            break
        }
    }
    return $tried
}

proc recovery_sinks {inst} {
    return [tree_sink_pins $inst]
}

# Clock pins behind a gate or leaf; the output net of a level. A leaf's
# pins may take 0.225 ns at the slow corner: the kit's slow and typical
# Liberty differ by a factor of 1.6 on a clkbuf_4 from 20 to 60 fF, so this
# is about 140 ps at the typical corner, against 150 ps.
proc recovery_pin_slew {inst} {
    return [list [recovery_loads $inst] $::recovery_pin_slew]
}

proc recovery_leaf_slew {inst} {
    return [list [recovery_loads $inst] $::recovery_leaf_slew]
}

proc recovery_tree_slew {inst} {
    return [list [recovery_loads $inst] $::recovery_tree_slew]
}

proc recovery_next_gate {inst old} {
    if {![string match *__sdlclkp_4 $old]} {
        return ""
    }
    set load [recovery_load_cap $inst]
    foreach {size most} $::recovery_gate_bands {
        if {$load <= $most} {
            return sky130_fd_sc_hd__sdlclkp_$size
        }
    }
    return ""
}

proc recovery_next_buffer {inst old} {
    if {[regexp {__clkbuf_(16|8)$} $old -> size]} {
        return sky130_fd_sc_hd__clkbuf_[expr {$size / 2}]
    }
    return ""
}

# ----------------------------------------------------------------------------
# Whole tree
# ----------------------------------------------------------------------------

# Gates first, then leaves and levels in two steps each, so that each kind
# sees the delays of the kinds below it. A kind that lifts the tree's mean
# arrival by more than the allowed rise is taken back whole, because the
# shift means of the three trees must stay within 1.0 ns of each other.
proc recover_clock_tree {prefix report} {
    estimate_parasitics -placement
    set cells [recovery_cells $prefix]
    set all_sinks {}
    foreach level [dict get $cells level] {
        lappend all_sinks {*}[tree_sink_pins $level]
    }
    lassign [arrival_range $all_sinks] earliest latest
    set mean [recovery_mean $all_sinks]
    puts [format "Clock recovery %-5s before: %d sinks, %.3f to %.3f ns, mean %.3f ns" \
        $prefix [llength $all_sinks] $earliest $latest $mean]
    set steps [list \
        gate  recovery_next_gate   recovery_pin_slew \
        leaf  recovery_next_buffer recovery_leaf_slew \
        leaf  recovery_next_buffer recovery_leaf_slew \
        level recovery_next_buffer recovery_tree_slew \
        level recovery_next_buffer recovery_tree_slew]
    foreach {kind next slew_of} $steps {
        set changes [recovery_step [dict get $cells $kind] $next $latest recovery_sinks $slew_of]
        set now [recovery_mean $all_sinks]
        if {$now - $mean > $::recovery_mean_rise} {
            foreach change $changes {
                lassign $change inst old new
                $inst swapMaster [[ord::get_db] findMaster $old]
            }
            estimate_parasitics -placement
            puts [format "Clock recovery %-5s %-5s: %d changes taken back, mean rose %.3f ns" \
                $prefix $kind [llength $changes] [expr {$now - $mean}]]
            continue
        }
        foreach change $changes {
            lassign $change inst old new
            puts $report [join [list [$inst getName] $kind $old $new] \t]
        }
        puts [format "Clock recovery %-5s %-5s: %d of %d cells one size down, mean %.3f ns" \
            $prefix $kind [llength $changes] [llength [dict get $cells $kind]] $now]
    }
    lassign [arrival_range $all_sinks] earliest_after latest_after
    puts [format "Clock recovery %-5s after: %.3f to %.3f ns, mean %.3f ns" \
        $prefix $earliest_after $latest_after [recovery_mean $all_sinks]]
}
