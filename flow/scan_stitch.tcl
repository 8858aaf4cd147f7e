# ============================================================================
# scan_stitch.tcl
# Stitches eight scan chains by location after global placement
# ============================================================================

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Follows a clock pin's net up through buffers, inverters and clock gates to
# the net that roots its tree (a clock mux output or a port).
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(clkbuf|clkinv|buf|inv|dlclkp|sdlclkp|dlygate|clkdlybuf)} $master]} {
            set input [$inst findITerm A]
            if {$input eq "NULL"} {
                set input [$inst findITerm CLK]
            }
            set net [$input getNet]
        } else {
            return [$net getName]
        }
    }
    return [$net getName]
}

proc clock_pin {inst} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} {
        set pin [$inst findITerm CLK_N]
    }
    return $pin
}

# ----------------------------------------------------------------------------
# Scan flops, grouped by tree and ordered by location
# ----------------------------------------------------------------------------

# Rows of 100 um are walked in a serpentine, so each chain is a compact piece
# of the die. Trees follow one another, so a chain changes tree at most at a
# boundary between groups.
set strip [expr {100 * $dbu}]
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    set clock [clock_pin $inst]
    set edge [expr {[[$clock getMTerm] getName] eq "CLK_N" ? "fall" : "rise"}]
    set tree "[clock_root [$clock getNet]]/$edge"
    lassign [$inst getLocation] x y
    set row [expr {$y / $strip}]
    set key [expr {$row % 2 == 0 ? $x : -$x}]
    lappend flops [list $tree $row $key $inst]
}

set tree_sizes [dict create]
foreach flop $flops {
    dict incr tree_sizes [lindex $flop 0]
}
set tree_order [lsort -stride 2 -index 1 -integer -decreasing $tree_sizes]
set rank [dict create]
set position 0
foreach {tree size} $tree_order {
    dict set rank $tree $position
    incr position
    puts "Scan tree $tree: $size flops"
}

set ordered {}
foreach flop $flops {
    lappend ordered [linsert $flop 0 [dict get $rank [lindex $flop 0]]]
}
set ordered [lsort -integer -index 3 $ordered]
set ordered [lsort -integer -index 2 $ordered]
set ordered [lsort -integer -index 0 $ordered]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set block [$inst getBlock]
        set net [odb::dbNet_create $block [$block makeNewNetName]]
        $iterm connect $net
    }
    return $net
}

proc new_cell {master_name name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc pin_location {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Net behind a port's input buffer, where it has one
proc buffered_net {bterm} {
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]]} {
            return [[$inst findITerm X] getNet]
        }
    }
    return $net
}

set scan_mode [buffered_net [$block findBTerm scan_mode]]
set total   [llength $ordered]
set lockups 0

for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last  [expr {($chain + 1) * $total / $chains - 1}]

    # Each chain starts at its end nearer the scan pins, behind a buffer
    # beside its scan_in pin.
    set port [$block findBTerm "scan_in\[$chain\]"]
    lassign [pin_location $port] pin_x pin_y
    set segment [lrange $ordered $first $last]
    lassign [[lindex $segment 0 end] getLocation] head_x head_y
    lassign [[lindex $segment end end] getLocation] tail_x tail_y
    if {abs($tail_x - $pin_x) + abs($tail_y - $pin_y) < abs($head_x - $pin_x) + abs($head_y - $pin_y)} {
        set segment [lreverse $segment]
    }

    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $net
    }
    set buffer [new_cell sky130_fd_sc_hd__buf_4 "scan_in_buffer_$chain" $pin_x $pin_y]
    [$buffer findITerm A] connect $net
    set net [output_net $buffer X]

    set previous NULL
    set previous_tree ""
    foreach flop $segment {
        lassign $flop rank tree row key inst
        # A lockup latch holds the data for half a cycle where the chain
        # passes to another tree, against the skew between the trees.
        if {$previous ne "NULL" && $tree ne $previous_tree} {
            set falling [string match */fall $previous_tree]
            lassign [$previous getLocation] x y
            set latch [new_cell [expr {$falling ? "sky130_fd_sc_hd__dlxtp_1" : "sky130_fd_sc_hd__dlxtn_1"}] \
                "scan_lockup_$chain\_$lockups" $x $y]
            [$latch findITerm D] connect $net
            [$latch findITerm [expr {$falling ? "GATE" : "GATE_N"}]] connect [[clock_pin $previous] getNet]
            set net [output_net $latch Q]
            incr lockups
        }
        [$inst findITerm SCD] connect $net
        set net [output_net $inst Q]
        set previous $inst
        set previous_tree $tree
    }

    # scan_out is held low outside scan_mode, by a gate beside its pin, and
    # leaves through a buffer at the pin like every other port
    set port [$block findBTerm "scan_out\[$chain\]"]
    lassign [pin_location $port] pin_x pin_y
    set gate [new_cell sky130_fd_sc_hd__and2_2 "scan_out_gate_$chain" $pin_x $pin_y]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $scan_mode
    set buffer [new_cell sky130_fd_sc_hd__buf_4 "scan_out_buffer_$chain" $pin_x $pin_y]
    [$buffer findITerm A] connect [output_net $gate X]
    set tie_net [$port getNet]
    set out_net [odb::dbNet_create $block "scan_chain_out_$chain"]
    if {$tie_net ne "NULL"} {
        $port disconnect
        foreach iterm [$tie_net getITerms] {
            set driver [$iterm getInst]
            if {[string match *conb* [[$driver getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
                odb::dbInst_destroy $driver
            }
        }
        if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
            odb::dbNet_destroy $tie_net
        }
    }
    $port connect $out_net
    [$buffer findITerm X] connect $out_net
    puts "Scan chain $chain: [expr {$last - $first + 1}] flops"
}
puts "Scan stitch: $total flops in $chains chains, $lockups lockup latches"

# The new buffers, latches and gates join the supply nets
global_connect
