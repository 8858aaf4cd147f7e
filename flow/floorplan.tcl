# ============================================================================
# floorplan.tcl
# L-shaped core checks, scan delay cells and pins
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The die is a polygon and the rows fill an L. The reentrant corner is the one
# die vertex that lies on no side of the bounding box, and the core's corner
# sits one margin inside it.
set core_box [$block getCoreArea]
set core_x0  [$core_box xMin]
set core_y0  [$core_box yMin]
set core_x1  [$core_box xMax]
set core_y1  [$core_box yMax]
set die_box  [$block getDieArea]

set notch_x ""
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x != [$die_box xMin] && $x != [$die_box xMax] && $y != [$die_box yMin] && $y != [$die_box yMax]} {
        set notch_x [expr {$x + $core_x0 - [$die_box xMin]}]
        set notch_y [expr {$y + $core_y0 - [$die_box yMin]}]
    }
}
if {$notch_x eq ""} {
    utl::error FLW 1 "die area is not L-shaped"
}

set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
}
puts [format "L-shaped core: box %.1f x %.1f um, notch %.1f x %.1f um, rows %.0f um2" \
    [expr {double($core_x1 - $core_x0) / $dbu}] [expr {double($core_y1 - $core_y0) / $dbu}] \
    [expr {double($notch_x - $core_x0) / $dbu}] [expr {double($notch_y - $core_y0) / $dbu}] \
    $row_area]

# ----------------------------------------------------------------------------
# Scan arm delay cells
# ----------------------------------------------------------------------------

# The delay cells in the muxes' scan arms balance the trees in shift mode.
# Every repair step sees them as buffers and would take them out, so they
# are kept as placed from here on.
set kept 0
foreach inst [$block getInsts] {
    if {[string match *g_scan_delay* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
puts "Scan arm delay cells kept: $kept"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] pins.tcl]
