# ============================================================================
# clock_gate_split.tcl
# Copies of large clock gates, one for each local group of flops
# ============================================================================

# A functional clock gate is a leaf of the tree. The largest gate cell,
# sdlclkp_4, reaches the 150 ps clock-pin slew limit at the typical corner
# with about 48 fF. In a trial layout every gate with 11 flops or fewer
# passed that limit, and 53 of 65 with 12 to 24 flops missed it. A gate
# leaf therefore carries at most 8 flops within an 80 um half-perimeter.
# A gate with more flops, or with flops spread further, is copied: its
# flops are split in halves across the longer side of their box until each
# group fits a leaf, and each further group gets its own copy of the gate at
# the group's centre, on the same clock, enable and scan enable. The gate
# then stays the last cell above its flops, which a tree behind it would
# deepen by two levels.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::leaf_sinks  8
set ::leaf_spread [expr {80 * $dbu}]

proc sink_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc group_box {group} {
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    foreach iterm $group {
        lassign [sink_centre $iterm] x y
        set x0 [expr {min($x0, $x)}]
        set y0 [expr {min($y0, $y)}]
        set x1 [expr {max($x1, $x)}]
        set y1 [expr {max($y1, $y)}]
    }
    return [list $x0 $y0 $x1 $y1]
}

proc split_groups {group} {
    set leaf_sinks $::leaf_sinks
    set leaf_spread $::leaf_spread
    lassign [group_box $group] x0 y0 x1 y1
    if {[llength $group] <= $leaf_sinks && ($x1 - $x0) + ($y1 - $y0) <= $leaf_spread} {
        return [list $group]
    }
    set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 0 : 1}]
    set keyed {}
    foreach iterm $group {
        lappend keyed [list [lindex [sink_centre $iterm] $axis] $iterm]
    }
    set sorted {}
    foreach pair [lsort -real -index 0 $keyed] {
        lappend sorted [lindex $pair 1]
    }
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]]] \
        [split_groups [lrange $sorted $half end]]]
}

# ----------------------------------------------------------------------------
# Gates and their copies
# ----------------------------------------------------------------------------

set gates {}
foreach inst [$block getInsts] {
    if {[string match *dlclkp* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}

set copies 0
set split 0
foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} {
        continue
    }
    set sinks {}
    foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend sinks $iterm
        }
    }
    if {[llength $sinks] < 2} {
        continue
    }
    set groups [split_groups $sinks]
    if {[llength $groups] == 1} {
        continue
    }
    incr split

    # The first group stays on the gate, which moves to its centre
    set index 0
    foreach group $groups {
        lassign [group_box $group] x0 y0 x1 y1
        set x [expr {round(($x0 + $x1) / 2.0)}]
        set y [expr {round(($y0 + $y1) / 2.0)}]
        if {$index == 0} {
            $gate setLocation $x $y
            incr index
            continue
        }
        set name "[$gate getName]_copy_$index"
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        foreach pin {CLK GATE SCE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "${name}_out"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
        incr index
        incr copies
    }
}
puts "Clock gates split: $split, copies added: $copies"
