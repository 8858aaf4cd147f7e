# ============================================================================
# clock_roots.tcl
# Fences for the clock muxes and the line domain
# ============================================================================

# The placer pulled the core and line muxes toward scan_mode, 500 um and
# 1.8 mm from their clock pins, which lengthened every tree. Each mux module
# gets an inclusive fence: its cells must stay inside, and other cells may
# share the box.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
        set notch_x [expr {$x + [$core xMin] - [$die xMin]}]
        set notch_y [expr {$y + [$core yMin] - [$die yMin]}]
    }
}

proc pin_centre {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc fence {name x0 y0 x1 y1 prefix} {
    set block  [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[string match $prefix [$inst getName]]} {
            $group addInst $inst
            incr count
        }
    }
    puts [format "Fence %-12s %4d cells in (%.0f %.0f) (%.0f %.0f) um" $name $count \
        [expr {double($x0) / [$block getDbUnitsPerMicron]}] [expr {double($y0) / [$block getDbUnitsPerMicron]}] \
        [expr {double($x1) / [$block getDbUnitsPerMicron]}] [expr {double($y1) / [$block getDbUnitsPerMicron]}]]
}

# ----------------------------------------------------------------------------
# Core and reg muxes under their north pins
# ----------------------------------------------------------------------------

set size [expr {100 * $dbu}]
lassign [pin_centre sys78_clk] pin_x pin_y
fence core_mux [expr {$pin_x - $size / 2}] [expr {[$core yMax] - 2 * $size / 5}] [expr {$pin_x + $size / 2}] [$core yMax] u_core_ck/*

lassign [pin_centre reg_clk] pin_x pin_y
fence reg_mux [expr {$pin_x - $size / 2}] [expr {[$core yMax] - $size}] [expr {$pin_x + $size}] [$core yMax] u_reg_ck/*

# ----------------------------------------------------------------------------
# Line mux at the reentrant corner
# ----------------------------------------------------------------------------

# North of the corner, beside both line clock pins and clear of the lower
# instruction memory's top edge
set margin [expr {40 * $dbu}]
fence line_mux $notch_x [expr {$notch_y + $margin}] [expr {$notch_x + 3 * $size / 2}] \
    [expr {$notch_y + $margin + 3 * $size / 2}] u_line_ck/*

# ----------------------------------------------------------------------------
# Framer and FIFO at the reentrant corner
# ----------------------------------------------------------------------------

# The placer drew the FIFO's words about 1.5 mm north toward their core-side
# readers, and the line tree behind its corner mux then reached 3.9 ns in
# shift. The framer and the FIFO keep to the strip that runs from the
# channel east of the elastic stores along the notch's north face and under
# the capture SRAMs, beside both faces of line pins.
set width  [expr {700 * $dbu}]
set height [expr {325 * $dbu}]
fence line_domain [expr {$notch_x - 300 * $dbu}] $notch_y [expr {$notch_x + $width}] \
    [expr {$notch_y + $height}] u_framer.*
