# ============================================================================
# spare_cells.tcl
# Spare gate and flop groups for metal-only changes
# ============================================================================

# Each group holds two inv_2, two nand2_2, two nor2_2, one mux2_2, two
# flops and a conb_1 that ties every input low. Inverters, nand2 and nor2
# build any small function, the mux a select or a hold loop, and the flops a
# retimed or added register.
# The flops are sdfxtp_1 rather than dfxtp_1, because every flop outside a
# synchronizer must be a scan flop, and a spare can then also be put into a
# chain by the same change.
#
# The gates, the tie cell and its net are held against repair. The flops
# are not: the core tree's builder moves their clock pins off the root net
# onto its leaves, which a held instance refuses.
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set spare_pitch   [expr {200 * $dbu}]
set spare_margin  [expr {15 * $dbu}]
set spare_window  [expr {50 * $dbu}]
set spare_empty   0.10
set spare_full    0.85

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

proc inside_any {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

# Notch of the L
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
        set notch_x [expr {$x + [$core xMin] - [$die xMin]}]
        set notch_y [expr {$y + [$core yMin] - [$die yMin]}]
    }
}
set notch_boxes [list [list [$core xMin] [$core yMin] [expr {$notch_x + $spare_margin}] \
    [expr {$notch_y + $spare_margin}]]]

# Macros with their halo
set halo 10
if {[info exists ::env(MACRO_PLACE_HALO)]} {
    set halo [lindex $::env(MACRO_PLACE_HALO) 0]
}
set reach [expr {round($halo * $dbu) + $spare_margin}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
}

# The soft blockages keep the channels between facing macros free of logic
set blockage_boxes {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockage_boxes [list [expr {[$box xMin] - $spare_margin}] [expr {[$box yMin] - $spare_margin}] \
        [expr {[$box xMax] + $spare_margin}] [expr {[$box yMax] + $spare_margin}]]
}

# Fences, which the hook removes after this script
set fence_boxes {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend fence_boxes [list [expr {[$box xMin] - $spare_margin}] [expr {[$box yMin] - $spare_margin}] \
            [expr {[$box xMax] + $spare_margin}] [expr {[$box yMax] + $spare_margin}]]
    }
}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# The pitch is stretched to fit the core box evenly, and a group is numbered
# by its grid point, so that a point skipped in one run renumbers no other
set width   [expr {[$core xMax] - [$core xMin]}]
set height  [expr {[$core yMax] - [$core yMin]}]
set columns [expr {max(1, round(double($width) / $spare_pitch))}]
set rows    [expr {max(1, round(double($height) / $spare_pitch))}]
set pitch_x [expr {double($width) / $columns}]
set pitch_y [expr {double($height) / $rows}]

# Placed cell area in a window around each point. Taps alone fill about 2%
# of it, and a point with less than 10% lies outside the logic, where a
# spare gate serves no change and a spare flop needs a clock leaf of its own.
set half [expr {$spare_window / 2}]
set used [dict create]
foreach inst [$block getInsts] {
    if {[$inst isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set column [expr {int(floor(($x - [$core xMin]) / $pitch_x))}]
    set row    [expr {int(floor(($y - [$core yMin]) / $pitch_y))}]
    set centre_x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
    set centre_y [expr {[$core yMin] + ($row + 0.5) * $pitch_y}]
    if {abs($x - $centre_x) <= $half && abs($y - $centre_y) <= $half} {
        dict incr used "$column $row" [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    }
}

set points {}
set skipped [dict create notch 0 macros 0 blockages 0 fences 0 empty 0 full 0]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
        set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
        set area [expr {[dict exists $used "$column $row"] ? [dict get $used "$column $row"] : 0}]
        if {[inside_any $x $y $notch_boxes]} {
            dict incr skipped notch
        } elseif {[inside_any $x $y $macro_boxes]} {
            dict incr skipped macros
        } elseif {[inside_any $x $y $blockage_boxes]} {
            dict incr skipped blockages
        } elseif {[inside_any $x $y $fence_boxes]} {
            dict incr skipped fences
        } elseif {double($area) / $spare_window / $spare_window < $spare_empty} {
            dict incr skipped empty
        } elseif {double($area) / $spare_window / $spare_window > $spare_full} {
            dict incr skipped full
        } else {
            lappend points [list [expr {$row * $columns + $column + 1}] $x $y]
        }
    }
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Kind, cell, held, and place in two rows about the grid point, x in um
# from the group's centre and row 0 or 1
set spare_cells {
    flop_1  sky130_fd_sc_hd__sdfxtp_1 0 -11.5 0
    inv_1   sky130_fd_sc_hd__inv_2    1  -1.4 0
    nand2_1 sky130_fd_sc_hd__nand2_2  1   0.5 0
    nor2_1  sky130_fd_sc_hd__nor2_2   1   3.3 0
    tie_1   sky130_fd_sc_hd__conb_1   1   6.1 0
    flop_2  sky130_fd_sc_hd__sdfxtp_1 0 -11.5 1
    inv_2   sky130_fd_sc_hd__inv_2    1  -1.4 1
    nand2_2 sky130_fd_sc_hd__nand2_2  1   0.5 1
    nor2_2  sky130_fd_sc_hd__nor2_2   1   3.3 1
    mux2_1  sky130_fd_sc_hd__mux2_2   1   6.1 1
}
# Cells, ties and clock
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set merge [$block findInst u_core_ck/u_merge]
if {$merge eq "NULL"} {
    utl::error FLW 70 "core clock root u_core_ck/u_merge not found"
}
set root_net [[$merge findITerm Y] getNet]
set counts [dict create inv 0 nand2 0 nor2 0 mux2 0 flop 0 tie 0]

foreach point $points {
    lassign $point group x y
    set prefix spare_$group
    set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
    foreach {kind master_name held offset level} $spare_cells {
        set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$kind]
        $inst setLocation [expr {$x + round($offset * $dbu)}] [expr {$y + ($level - 1) * $row_height}]
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "LO"} {
                $iterm connect $tie_net
            } elseif {$pin eq "CLK"} {
                $iterm connect $root_net
            } elseif {[$iterm isInputSignal]} {
                $iterm connect $tie_net
            }
        }
        if {$held} {
            $inst setDoNotTouch 1
        }
        dict incr counts [regsub {_\d+$} $kind {}]
    }
    $tie_net setDoNotTouch 1
}

puts [format "Spare cells: %d groups on a %.0f x %.0f um grid, cells %s; points skipped %s" \
    [llength $points] [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] $counts $skipped]

global_connect
