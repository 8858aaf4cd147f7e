# ============================================================================
# sram_pins.tcl
# Used SRAM output pins and the places for their buffers
# ============================================================================

# Returns {macro iterm side x y} for every macro output pin with a load, with
# the place straight out of the nearest macro edge, 12 um from it, past the
# 10 um halo.
proc sram_output_places {} {
    set block [ord::get_db_block]
    set clearance [expr {12 * [$block getDbUnitsPerMicron]}]
    set places {}
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        set box [$macro getBBox]
        foreach iterm [$macro getITerms] {
            if {![$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
                continue
            }
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            set edges [list \
                [list [expr {$x - [$box xMin]}] west  [expr {[$box xMin] - $clearance}] $y] \
                [list [expr {[$box xMax] - $x}] east  [expr {[$box xMax] + $clearance}] $y] \
                [list [expr {$y - [$box yMin]}] south $x [expr {[$box yMin] - $clearance}]] \
                [list [expr {[$box yMax] - $y}] north $x [expr {[$box yMax] + $clearance}]]]
            lassign [lindex [lsort -integer -index 0 $edges] 0] distance side place_x place_y
            lappend places [list $macro $iterm $side $place_x $place_y]
        }
    }
    return $places
}
