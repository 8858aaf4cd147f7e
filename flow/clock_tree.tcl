# ============================================================================
# clock_tree.tcl
# Inverter trunks, taps, levels and leaves of the clock trees
# ============================================================================

# A tree is built from its root net down in four kinds of stage. Leaves are
# clkbuf_16 cells with at most 24 flops, or the functional clock gates that
# clock_gate_split.tcl has cut into copies of at most 8 flops. One level of
# clkbuf_16 cells gathers the leaves, and the taps gather the levels. The
# trunk above the taps is a tree of clkinv cells, split by sink count
# across the longer side of each group's box, so every tap lies the same
# number of inversions below the root. The first trunk stage stands at the
# root, and the count of inverters to each tap is even.
set ::tree_inverter sky130_fd_sc_hd__clkinv_16
set ::tree_buffer   sky130_fd_sc_hd__clkbuf_16
set ::tree_delay_index 0
if {![info exists ::tree_level_items]} { set ::tree_level_items 12 }
if {![info exists ::tree_level_spread]} { set ::tree_level_spread 400 }
if {![info exists ::tree_sizing]} { set ::tree_sizing 1 }
if {![info exists ::tree_leaf_sizes]} { set ::tree_leaf_sizes {4 15 8 30 16 1e9} }
if {![info exists ::tree_level_sizes]} { set ::tree_level_sizes {} }
if {![info exists ::tree_tap_load]} { set ::tree_tap_load 0.45 }

# ----------------------------------------------------------------------------
# Locations
# ----------------------------------------------------------------------------

set ::tree_dbu [[ord::get_db_block] getDbUnitsPerMicron]

set ::tree_macro_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock]} {
        set box [$inst getBBox]
        set margin [expr {15 * $::tree_dbu}]
        lappend ::tree_macro_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}

# Notch of the L, which holds no rows
set ::tree_core [[ord::get_db_block] getCoreArea]
set die [[ord::get_db_block] getDieArea]
foreach point [[[ord::get_db_block] getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
        set ::tree_notch_x [expr {$x + [$::tree_core xMin] - [$die xMin]}]
        set ::tree_notch_y [expr {$y + [$::tree_core yMin] - [$die yMin]}]
    }
}

# Moves a point out of any macro and out of the notch, to the nearest edge
proc tree_clear {x y} {
    foreach box $::tree_macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
            lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
        }
    }
    set margin [expr {5 * $::tree_dbu}]
    if {$x < $::tree_notch_x + $margin && $y < $::tree_notch_y + $margin} {
        if {$::tree_notch_x - $x < $::tree_notch_y - $y} {
            set x [expr {$::tree_notch_x + $margin}]
        } else {
            set y [expr {$::tree_notch_y + $margin}]
        }
    }
    set x [expr {max([$::tree_core xMin] + $margin, min([$::tree_core xMax] - $margin, $x))}]
    set y [expr {max([$::tree_core yMin] + $margin, min([$::tree_core yMax] - $margin, $y))}]
    return [list $x $y]
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# ----------------------------------------------------------------------------
# Items
# ----------------------------------------------------------------------------

# An item is a list {iterm x y weight}: a pin to be driven, where it lies,
# and how many flops it clocks.
proc make_item {iterm weight} {
    lassign [pin_location $iterm] x y
    return [list $iterm $x $y $weight]
}

proc items_box {items} {
    set x0 1e15
    set y0 1e15
    set x1 -1e15
    set y1 -1e15
    foreach item $items {
        lassign $item iterm x y
        set x0 [expr {min($x0, $x)}]
        set y0 [expr {min($y0, $y)}]
        set x1 [expr {max($x1, $x)}]
        set y1 [expr {max($y1, $y)}]
    }
    return [list $x0 $y0 $x1 $y1]
}

proc items_weight {items} {
    set total 0
    foreach item $items {
        incr total [lindex $item 3]
    }
    return $total
}

proc items_centre {items} {
    set sum_x 0.0
    set sum_y 0.0
    set total 0.0
    foreach item $items {
        lassign $item iterm x y weight
        set sum_x [expr {$sum_x + $x * $weight}]
        set sum_y [expr {$sum_y + $y * $weight}]
        set total [expr {$total + $weight}]
    }
    return [list [expr {round($sum_x / $total)}] [expr {round($sum_y / $total)}]]
}

# Halves a group across the longer side of its box, at half its weight
proc bisect {items} {
    lassign [items_box $items] x0 y0 x1 y1
    set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 1 : 2}]
    set sorted [lsort -real -index $axis $items]
    set half [expr {[items_weight $sorted] / 2.0}]
    set sum 0
    set cut 1
    foreach item $sorted {
        incr sum [lindex $item 3]
        if {$sum >= $half} {
            break
        }
        incr cut
    }
    set cut [expr {min(max($cut, 1), [llength $sorted] - 1)}]
    return [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
}

# Splits a group until each part holds at most COUNT items and WEIGHT
# flops within a half-perimeter of SPREAD
proc cluster {items count weight spread} {
    lassign [items_box $items] x0 y0 x1 y1
    if {[llength $items] <= 1 || ([llength $items] <= $count && [items_weight $items] <= $weight \
            && ($x1 - $x0) + ($y1 - $y0) <= $spread)} {
        return [list $items]
    }
    lassign [bisect $items] first second
    return [concat [cluster $first $count $weight $spread] [cluster $second $count $weight $spread]]
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

proc tree_cell {master name x y input_net items} {
    set block [ord::get_db_block]
    lassign [tree_clear $x $y] x y
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    set input [lindex [$inst getITerms] 0]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input $iterm
        } elseif {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    $input connect $input_net
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    $output connect $net
    foreach item $items {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
    }
    lappend ::tree_cells $inst
    return $inst
}

proc cell_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# Splits a group into COUNT parts, COUNT a power of two
proc split_parts {items count} {
    set parts [list $items]
    while {[llength $parts] < $count} {
        set next {}
        foreach part $parts {
            if {[llength $part] > 1} {
                lappend next {*}[bisect $part]
            } else {
                lappend next $part
            }
        }
        if {[llength $next] == [llength $parts]} {
            break
        }
        set parts $next
    }
    return $parts
}

# A part's branch point lies on the way from its parent's branch point to
# every sink of the part: at the part's centre, moved into the box between
# the parent's point and the nearest point of the part's own box. Every path
# from the root then runs without a detour to its level, where a branch
# point at the centre had sent the far foot of the east arm 1.1 mm out of
# its way.
proc branch_point {items x y} {
    lassign [items_box $items] x0 y0 x1 y1
    lassign [items_centre $items] centre_x centre_y
    set near_x [expr {min(max($x, $x0), $x1)}]
    set near_y [expr {min(max($y, $y0), $y1)}]
    set point_x [expr {min(max($centre_x, min($x, $near_x)), max($x, $near_x))}]
    set point_y [expr {min(max($centre_y, min($y, $near_y)), max($y, $near_y))}]
    return [list $point_x $point_y]
}

# A branch point at (X, Y) takes INPUT_NET. Each part of its group gets an
# inverter here, which drives the wire to that part's own branch point.
# Past the last split the branch point holds the tap, which drives the
# group itself.
proc trunk_branch {prefix items fanouts input_net x y} {
    if {[llength $fanouts] == 0} {
        set name "${prefix}_tap_[incr ::tree_tap_index($prefix)]"
        tree_cell $::tree_inverter $name $x $y $input_net $items
        return
    }
    set depth [expr {$::tree_depth($prefix) - [llength $fanouts]}]
    foreach part [split_parts $items [lindex $fanouts 0]] {
        set name "${prefix}_trunk_${depth}_[incr ::tree_trunk_index($prefix,$depth)]"
        set inst [tree_cell $::tree_inverter $name $x $y $input_net {}]
        lassign [branch_point $part $x $y] part_x part_y
        trunk_branch $prefix $part [lrange $fanouts 1 end] [[$inst findITerm Y] getNet] $part_x $part_y
    }
}

# A tap whose levels lie far apart, such as the lone levels of flops and
# SRAM clock pins among the macros, can load its inverter past the tree's
# slew aim and then sets the latest sink that the whole tree is balanced
# to: one tap at 0.75 pF took 0.8 ns of slew and lifted the core tree by
# 0.43 ns. Such a tap gets a twin on the same input net, and each takes the
# levels on its side of the group's longer axis, from a point on the way
# to them.
proc split_heavy_taps {prefix most} {
    set block [ord::get_db_block]
    set added 0
    for {set pass 1} {$pass <= 3} {incr pass} {
        estimate_parasitics -placement
        set heavy {}
        foreach inst $::tree_cells {
            if {[regexp "^${prefix}_tap_\\d+\$" [$inst getName]]} {
                set net [[$inst findITerm Y] getNet]
                if {[get_property [get_nets [$net getName]] capacitance] > $most} {
                    lappend heavy $inst
                }
            }
        }
        if {[llength $heavy] == 0} {
            break
        }
        foreach tap $heavy {
            set net [[$tap findITerm Y] getNet]
            set items {}
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    lappend items [make_item $iterm 1]
                }
            }
            if {[llength $items] < 2} {
                continue
            }
            lassign [pin_location [$tap findITerm Y]] x y
            lassign [bisect $items] kept moved
            set input_net [[cell_input $tap] getNet]
            lassign [branch_point $moved $x $y] moved_x moved_y
            set name "${prefix}_tap_[incr ::tree_tap_index($prefix)]"
            tree_cell [[$tap getMaster] getName] $name $moved_x $moved_y $input_net $moved
            lassign [branch_point $kept $x $y] kept_x kept_y
            lassign [tree_clear $kept_x $kept_y] kept_x kept_y
            $tap setLocation [expr {$kept_x - [[$tap getMaster] getWidth] / 2}] $kept_y
            incr added
        }
    }
    return $added
}

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

# Input capacitance in fF of the cells that a trunk stage drives, and wire
# capacitance per um of half-perimeter, as the sign-off extracts a clock net
set ::tree_pin_cap [dict create \
    sky130_fd_sc_hd__clkinv_16 38.3 sky130_fd_sc_hd__clkinv_8 20.4 sky130_fd_sc_hd__clkinv_4 10.3 \
    sky130_fd_sc_hd__clkbuf_16 7.5 sky130_fd_sc_hd__clkbuf_8 3.9]
set ::tree_wire_cap 0.22

proc net_load {net} {
    set x0 1e15
    set y0 1e15
    set x1 -1e15
    set y1 -1e15
    set pins 0.0
    foreach iterm [$net getITerms] {
        lassign [pin_location $iterm] x y
        set x0 [expr {min($x0, $x)}]
        set y0 [expr {min($y0, $y)}]
        set x1 [expr {max($x1, $x)}]
        set y1 [expr {max($y1, $y)}]
        if {![$iterm isOutputSignal]} {
            set master [[[$iterm getInst] getMaster] getName]
            set pins [expr {$pins + ([dict exists $::tree_pin_cap $master] ? [dict get $::tree_pin_cap $master] : 2.0)}]
        }
    }
    set length [expr {double(($x1 - $x0) + ($y1 - $y0)) / $::tree_dbu}]
    return [expr {$pins + $length * $::tree_wire_cap}]
}

# Half-perimeter of a net in um
proc net_length {net} {
    set x0 1e15
    set y0 1e15
    set x1 -1e15
    set y1 -1e15
    foreach iterm [$net getITerms] {
        lassign [pin_location $iterm] x y
        set x0 [expr {min($x0, $x)}]
        set y0 [expr {min($y0, $y)}]
        set x1 [expr {max($x1, $x)}]
        set y1 [expr {max($y1, $y)}]
    }
    return [expr {double(($x1 - $x0) + ($y1 - $y0)) / $::tree_dbu}]
}

# Each trunk inverter, from the taps up, takes the smallest size that
# drives its load at an effort of at most 8, so that a stage with a light
# load does not slow the stage above it with a large input. In the line
# and reg trees the stages above the taps take at least a clkinv_8, which
# took 0.2 ns off the line tree in shift. In the core tree four to eight
# of them hang on each stage above, and the larger inputs slowed that stage
# more than they gained.
proc size_trunk {prefix} {
    set block [ord::get_db_block]
    set resized 0
    for {set depth $::tree_depth($prefix)} {$depth >= 0} {incr depth -1} {
        set pattern [expr {$depth == $::tree_depth($prefix) ? "${prefix}_tap_*" : "${prefix}_trunk_${depth}_*"}]
        foreach inst $::tree_cells {
            if {![string match $pattern [$inst getName]]} {
                continue
            }
            set load [net_load [[$inst findITerm Y] getNet]]
            set sizes [expr {$prefix ne "core" && [string match "${prefix}_trunk_*" [$inst getName]] ? {8 16} : {4 8 16}}]
            # Behind a trunk stage of 800 um or more the input edge is slow
            # (about 0.5 ns), and a clkinv_4 at the end of R29's and the first
            # monotone tree's long stage took 0.57 ns for 76 fF. There the
            # effort is held to 4, which priced a clkinv_8 at 0.32 ns on the
            # kit's slow Liberty for the same load and edge.
            set effort [expr {[net_length [[$inst findITerm A] getNet]] >= 800.0 ? 4 : 8}]
            foreach size $sizes {
                set master sky130_fd_sc_hd__clkinv_$size
                if {$load <= $effort * [dict get $::tree_pin_cap $master] || $size == 16} {
                    break
                }
            }
            if {[[$inst getMaster] getName] ne $master} {
                $inst swapMaster [[ord::get_db] findMaster $master]
                incr resized
            }
        }
    }
    return $resized
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# Clock pins below a cell, through leaves and clock gates
proc tree_sink_pins {inst} {
    set pins {}
    set queue {}
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
            set queue [list [$output getNet]]
        }
    }
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[regexp {__clkbuf_|__clkinv_} $master]} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend queue [$output getNet]
                    }
                }
            } elseif {[string match *dlclkp* $master]} {
                lappend queue [[$load findITerm GCLK] getNet]
            } else {
                lappend pins "[$load getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $pins
}

proc arrival_range {pins} {
    set earliest 1e9
    set latest -1e9
    foreach name $pins {
        set arrival [get_property [get_pins $name] arrival_max_rise]
        if {$arrival ne "" && $arrival < 1e6} {
            set earliest [expr {min($earliest, $arrival)}]
            set latest [expr {max($latest, $arrival)}]
        }
    }
    return [list $earliest $latest]
}

# Leaves and levels take the clkbuf size that keeps their effort near that
# of a clock gate copy with 8 flops, so that every leaf and every level
# takes about the same time whatever its load.
proc size_buffers {prefix kind limits} {
    set resized 0
    foreach inst $::tree_cells {
        if {![string match "${prefix}_${kind}_*" [$inst getName]]} {
            continue
        }
        set load [net_load [[$inst findITerm X] getNet]]
        foreach {size most} $limits {
            if {$load <= $most} {
                break
            }
        }
        set master sky130_fd_sc_hd__clkbuf_$size
        if {[[$inst getMaster] getName] ne $master} {
            $inst swapMaster [[ord::get_db] findMaster $master]
            incr resized
        }
    }
    return $resized
}

# A tap whose sinks come early gets delay cells ahead of it, as many as
# the gap between its latest sink and the tree's latest takes at the delay
# that a cell gave in the round before. A tap carried past the tree's latest
# loses a cell again.
proc add_delay {tap master} {
    set block [ord::get_db_block]
    set input [$tap findITerm A]
    set net [$input getNet]
    lassign [$tap getLocation] x y
    set name "[$tap getName]_delay_[incr ::tree_delay_index]"
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    $input disconnect
    [$cell findITerm A] connect $net
    set delayed [odb::dbNet_create $block ${name}_out]
    $delayed setSigType CLOCK
    [$cell findITerm X] connect $delayed
    $input connect $delayed
    return $cell
}

proc remove_delay {tap} {
    set input [$tap findITerm A]
    set delayed [$input getNet]
    set cell ""
    foreach iterm [$delayed getITerms] {
        if {[$iterm isOutputSignal]} {
            set cell [$iterm getInst]
        }
    }
    if {$cell eq "" || ![string match "*_delay_*" [$cell getName]]} {
        return 0
    }
    set net [[$cell findITerm A] getNet]
    $input disconnect
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $delayed
    $input connect $net
    return 1
}

# Each round measures the delay that one buffer gave in the round before.
# A tap carried past the target loses its last buffer and is left alone.
proc balance_taps {prefix kind window} {
    set block [ord::get_db_block]
    set master sky130_fd_sc_hd__clkbuf_2
    set taps [dict create]
    foreach inst [$block getInsts] {
        if {[regexp "^${prefix}_${kind}_\\d+\$" [$inst getName]]} {
            dict set taps $inst [tree_sink_pins $inst]
        }
    }
    set unit 0.30
    set counts [dict create]
    set done [dict create]
    for {set round 1} {$round <= 6} {incr round} {
        estimate_parasitics -placement
        set latest [dict create]
        set high -1e9
        set earliest 1e9
        dict for {tap pins} $taps {
            lassign [arrival_range $pins] first last
            dict set latest $tap $last
            set high [expr {max($high, $last)}]
            set earliest [expr {min($earliest, $first)}]
        }
        if {$round == 1} {
            set target $high
        } else {
            set gain 0.0
            set count 0
            dict for {tap cells} $counts {
                set gain [expr {$gain + [dict get $latest $tap] - [dict get $before $tap]}]
                incr count $cells
            }
            if {$count > 0 && $gain > 0} {
                set unit [expr {$gain / $count}]
            }
        }
        puts [format "Balance %-5s %-5s round %d: sinks %.3f to %.3f ns, %.3f ns a buffer" \
            $prefix $kind $round $earliest $high $unit]
        set before $latest
        set changed 0
        set last_counts $counts
        set counts [dict create]
        dict for {tap last} $latest {
            if {[dict exists $done $tap]} {
                continue
            }
            if {$last > $target + 0.01} {
                if {[dict exists $last_counts $tap]} {
                    incr changed [remove_delay $tap]
                }
                dict set done $tap 1
                continue
            }
            set cells [expr {int(floor(($target - $last - $window / 2) / $unit))}]
            if {$target - $last <= $window || $cells < 1} {
                continue
            }
            for {set cell 0} {$cell < $cells} {incr cell} {
                lappend ::tree_cells [add_delay $tap $master]
            }
            dict set counts $tap $cells
            incr changed
        }
        if {$changed == 0} {
            break
        }
    }
}

# ----------------------------------------------------------------------------
# Whole tree
# ----------------------------------------------------------------------------

# FANOUTS gives the split at each trunk stage above the taps. Their count
# must be odd, so that with the tap the inversions are even.
proc build_clock_tree {prefix root_net fanouts} {
    set block [ord::get_db_block]
    set ::tree_cells {}
    set ::tree_tap_index($prefix) 0
    set ::tree_depth($prefix) [llength $fanouts]
    if {[llength $fanouts] % 2 == 0} {
        utl::error FLW 40 "$prefix tree: [llength $fanouts] trunk stages leave the leaves inverted"
    }

    # Sinks of the root: flops and macros, and clock gates as leaves
    set flops {}
    set leaves {}
    foreach iterm [$root_net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match *dlclkp* [[$inst getMaster] getName]]} {
            set count 0
            foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
                if {![$load isOutputSignal]} {
                    incr count
                }
            }
            lappend leaves [make_item $iterm [expr {max($count, 1)}]]
        } else {
            lappend flops [make_item $iterm 1]
        }
    }

    # Leaves of at most 24 flops
    set index 0
    foreach group [cluster $flops 24 24 [expr {120 * $::tree_dbu}]] {
        lassign [items_centre $group] x y
        set leaf [tree_cell $::tree_buffer "${prefix}_leaf_[incr index]" $x $y $root_net $group]
        lappend leaves [make_item [cell_input $leaf] [items_weight $group]]
    }
    set leaf_count $index

    # One level of buffers over the leaves
    set levels {}
    set index 0
    foreach group [cluster $leaves $::tree_level_items 288 [expr {$::tree_level_spread * $::tree_dbu}]] {
        lassign [items_centre $group] x y
        set level [tree_cell $::tree_buffer "${prefix}_level_[incr index]" $x $y $root_net $group]
        lappend levels [make_item [cell_input $level] 1]
    }

    # Trunk from the root to the taps, its first stage beside the root
    foreach iterm [$root_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [pin_location $iterm] root_x root_y
        }
    }
    trunk_branch $prefix $levels $fanouts $root_net $root_x $root_y
    set split [split_heavy_taps $prefix $::tree_tap_load]
    if {$::tree_sizing} {
        if {[llength $::tree_leaf_sizes]} {
            size_buffers $prefix leaf $::tree_leaf_sizes
        }
        if {[llength $::tree_level_sizes]} {
            size_buffers $prefix level $::tree_level_sizes
        }
        size_trunk $prefix
    }

    puts [format "Clock tree %-5s %5d flops, %4d leaves (%d gates), %3d levels, %2d taps (%d split), %4d cells" \
        $prefix [items_weight $leaves] [llength $leaves] [expr {[llength $leaves] - $leaf_count}] \
        [llength $levels] $::tree_tap_index($prefix) $split [llength $::tree_cells]]
    return $::tree_cells
}
