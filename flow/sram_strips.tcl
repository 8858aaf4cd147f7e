# ============================================================================
# sram_strips.tcl
# Strips beside the SRAM output pins, clear of the clock reach keep-outs
# ============================================================================

# The floorplan's clock reach keep-outs cover the south SRAMs' pin edges,
# and the legalizer moved the buffers of those pins up to 240 um away. Each
# used output edge gets a strip, as long as its pins and 24 um deep about
# the buffers' row, cut out of every hard blockage before the taps are
# placed, so the strip gets taps too. Only unclocked buffers need the room.
source [file join [file dirname [info script]] sram_pins.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set depth [expr {12 * $dbu}]
set ends  [expr {10 * $dbu}]

proc cut_strip {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft] || [$blockage getInstance] ne "NULL"} {
            continue
        }
        set box [$blockage getBBox]
        set bx0 [$box xMin]
        set by0 [$box yMin]
        set bx1 [$box xMax]
        set by1 [$box yMax]
        if {$bx1 <= $x0 || $bx0 >= $x1 || $by1 <= $y0 || $by0 >= $y1} {
            continue
        }
        odb::dbBlockage_destroy $blockage
        set pieces [list \
            [list $bx0 $by0 [expr {min($bx1, $x0)}] $by1] \
            [list [expr {max($bx0, $x1)}] $by0 $bx1 $by1] \
            [list [expr {max($bx0, $x0)}] $by0 [expr {min($bx1, $x1)}] [expr {min($by1, $y0)}]] \
            [list [expr {max($bx0, $x0)}] [expr {max($by0, $y1)}] [expr {min($bx1, $x1)}] $by1]]
        foreach piece $pieces {
            lassign $piece px0 py0 px1 py1
            if {$px1 > $px0 && $py1 > $py0} {
                odb::dbBlockage_create $block $px0 $py0 $px1 $py1
            }
        }
    }
}

set spans [dict create]
foreach place [sram_output_places] {
    lassign $place macro iterm side x y
    dict lappend spans "[$macro getName] $side" [list $x $y]
}

dict for {key points} $spans {
    lassign $key macro_name side
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set x0 [expr {[tcl::mathfunc::min {*}$xs] - $ends}]
    set x1 [expr {[tcl::mathfunc::max {*}$xs] + $ends}]
    set y0 [expr {[tcl::mathfunc::min {*}$ys] - $ends}]
    set y1 [expr {[tcl::mathfunc::max {*}$ys] + $ends}]
    if {$side eq "west" || $side eq "east"} {
        cut_strip [expr {$x0 - $depth}] $y0 [expr {$x1 + $depth}] $y1
    } else {
        cut_strip $x0 [expr {$y0 - $depth}] $x1 [expr {$y1 + $depth}]
    }
}
puts "SRAM output strips: [dict size $spans]"
