# ============================================================================
# power_sources.tcl
# Feed points of the power grid for sign-off
# ============================================================================

# The die's grid meets the block at the strap ends on its outer edges: met5
# ends on the west and east edges, met4 ends on the north and south edges.
# The grid trims each strap back to its last crossing, so an end counts as on
# an edge when it lies within one crossing pitch (28 um) of it. Ends on the
# notch faces lie farther from these edges and are left out. Each point is set
# half a strap width inside the end, so it lies on the wire.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set reach [expr {28 * $dbu}]
set sources_file $::env(POWER_SOURCES)
set sources [open $sources_file w]
puts $sources "\[power\]"

# Each feed point is also a block pin, a square of the strap's width at its
# end, so that the grid check and the top level find terminals there.
proc supply_pin {bterm layer x0 y0 x1 y1} {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
}

foreach net_name {VDD VSS} {
    set points {}
    set net   [$block findNet $net_name]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            set mid_x [expr {($x0 + $x1) / 2.0 / $dbu}]
            set mid_y [expr {($y0 + $y1) / 2.0 / $dbu}]
            set half  [expr {($layer eq "met5" ? $y1 - $y0 : $x1 - $x0) / 2.0 / $dbu}]
            set width [expr {$layer eq "met5" ? $y1 - $y0 : $x1 - $x0}]
            if {$layer eq "met5" && $x0 - [$core xMin] <= $reach} {
                lappend points [format {["met5", %.3f, %.3f]} [expr {double($x0) / $dbu + $half}] $mid_y]
                supply_pin $bterm met5 $x0 $y0 [expr {$x0 + $width}] $y1
            }
            if {$layer eq "met5" && [$core xMax] - $x1 <= $reach} {
                lappend points [format {["met5", %.3f, %.3f]} [expr {double($x1) / $dbu - $half}] $mid_y]
                supply_pin $bterm met5 [expr {$x1 - $width}] $y0 $x1 $y1
            }
            if {$layer eq "met4" && [$core yMax] - $y1 <= $reach} {
                lappend points [format {["met4", %.3f, %.3f]} $mid_x [expr {double($y1) / $dbu - $half}]]
                supply_pin $bterm met4 $x0 [expr {$y1 - $width}] $x1 $y1
            }
            if {$layer eq "met4" && $y0 - [$core yMin] <= $reach} {
                lappend points [format {["met4", %.3f, %.3f]} $mid_x [expr {double($y0) / $dbu + $half}]]
                supply_pin $bterm met4 $x0 $y0 $x1 [expr {$y0 + $width}]
            }
        }
    }
    puts "Feed points for $net_name: [llength $points]"
    puts $sources "sources.$net_name = \[\n    [join $points ",\n    "]\n\]"
}
close $sources
