# ============================================================================
# port_buffers.tcl
# A held buffer beside every data port pin
# ============================================================================

# Placement and repair moved and rebuffered the stock port buffers with the
# logic, up to 752 um from their pins, and put hold delay cells ahead of
# them. Every port except the clocks now meets one buf_4 within 50 um of its
# pin, fixed in place, and repair may change neither the buffer nor the net
# between it and the pin, so hold is repaired behind it. The clock ports
# meet their mux arm gates instead, since a buffer there adds to insertion.
set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDbUnitsPerMicron]
set master [$db findMaster sky130_fd_sc_hd__buf_4]
set reach  [expr {50 * $dbu}]
set clock_ports {sys78_clk bp19_clk rx78_clk rx19_clk reg_clk scan_clk}

# ----------------------------------------------------------------------------
# Obstacles
# ----------------------------------------------------------------------------

# Fixed cells, hard blockages and the macros with their halo, in square
# buckets of the reach, so each port looks only at its own neighbourhood
set halo 10
if {[info exists ::env(MACRO_PLACE_HALO)]} {
    set halo [lindex $::env(MACRO_PLACE_HALO) 0]
}
set halo [expr {round($halo * $dbu)}]
set obstacles [dict create]

proc add_obstacle {obstacles_name box bucket} {
    upvar 1 $obstacles_name obstacles
    lassign $box x0 y0 x1 y1
    for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
        for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
            dict lappend obstacles "$bx,$by" $box
        }
    }
}

proc is_free {obstacles box bucket} {
    lassign $box x0 y0 x1 y1
    for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
        for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
            if {![dict exists $obstacles "$bx,$by"]} {
                continue
            }
            foreach other [dict get $obstacles "$bx,$by"] {
                lassign $other ox0 oy0 ox1 oy1
                if {$x0 < $ox1 && $x1 > $ox0 && $y0 < $oy1 && $y1 > $oy0} {
                    return 0
                }
            }
        }
    }
    return 1
}

foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isBlock]} {
        add_obstacle obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]] $reach
    } elseif {[$inst isFixed]} {
        add_obstacle obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $reach
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        add_obstacle obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $reach
    }
}

# ----------------------------------------------------------------------------
# Place beside a pin
# ----------------------------------------------------------------------------

# Returns {distance x y orient} of the free row site nearest the point by
# Manhattan distance between the point and the cell's centre, or an empty
# list where none lies within the reach
proc nearest_site {block obstacles master x y reach} {
    set width  [$master getWidth]
    set height [$master getHeight]
    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$dy > $reach || ([$box yMax] - [$box yMin]) != $height} {
            continue
        }
        set pitch [[$row getSite] getWidth]
        lassign [$row getOrigin] origin_x origin_y
        set last [expr {[$row getSiteCount] - ($width + $pitch - 1) / $pitch}]
        set middle [expr {round(double($x - $width / 2 - $origin_x) / $pitch)}]
        for {set step 0} {$step <= 2 * $reach / $pitch + 1} {incr step} {
            set site [expr {$middle + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
            if {$site < 0 || $site > $last} {
                continue
            }
            set cell_x [expr {$origin_x + $site * $pitch}]
            set distance [expr {abs($cell_x + $width / 2 - $x) + $dy}]
            if {$distance > $reach} {
                continue
            }
            if {[llength $best] && $distance >= [lindex $best 0]} {
                continue
            }
            set cell [list $cell_x $origin_y [expr {$cell_x + $width}] [expr {$origin_y + $height}]]
            if {[is_free $obstacles $cell $reach]} {
                set best [list $distance $cell_x $origin_y [$row getOrient]]
                break
            }
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------

# A port whose net holds just the pin and one buffer keeps that buffer: the
# stock port buffering or the scan stitching put it there. Any other port
# gets a new one, so no port is buffered twice.
proc port_buffer {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1} {
        set inst [[lindex $iterms 0] getInst]
        if {[regexp {__(buf|clkbuf|bufbuf)_[0-9]+$} [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    return NULL
}

set made 0
set kept 0
set distances {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in $clock_ports || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    if {[$bterm getNet] eq "NULL"} {
        utl::error FLW 50 "data port $name is not connected"
    }

    set buffer [port_buffer $bterm]
    if {$buffer eq "NULL"} {
        insert_buffer -net [get_nets -of_objects [get_ports $name]] \
            -buffer_cell sky130_fd_sc_hd__buf_4 -buffer_name port_buffer
        set buffer [port_buffer $bterm]
        if {$buffer eq "NULL"} {
            utl::error FLW 51 "no buffer could be put at port $name"
        }
        incr made
    } else {
        incr kept
    }
    if {[$buffer getMaster] ne $master} {
        $buffer swapMaster $master
    }

    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set place [nearest_site $block $obstacles $master $pin_x $pin_y $reach]
    if {![llength $place]} {
        utl::error FLW 52 "no free site within 50 um of port $name"
    }
    lassign $place distance x y orient
    $buffer setOrient $orient
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    add_obstacle obstacles [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]] $reach

    set_dont_touch [$buffer getName]
    set_dont_touch [get_nets -of_objects [get_ports $name]]
    $buffer setDoNotTouch 1
    [$bterm getNet] setDoNotTouch 1
    lappend distances [expr {double($distance) / $dbu}]
}

set count [llength $distances]
puts [format "Port buffers: %d, %d kept and %d new, %.1f to %.1f um from their pins" $count $kept $made \
    [tcl::mathfunc::min {*}$distances] [tcl::mathfunc::max {*}$distances]]

global_connect
