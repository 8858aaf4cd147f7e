# ============================================================================
# taps.tcl
# Rows cut at the clock-reach keep-outs, then well taps
# ============================================================================

# Rows under the hard keep-outs would hold taps and nothing else, and sign-off
# counts them as rows out of tap reach. Each row is cut where a keep-out
# covers it, and pieces under 14 um are dropped, because they get no tap.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set least [expr {14 * $dbu}]

set keepouts {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set area [$blockage getBBox]
        lappend keepouts [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
    }
}

set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    set covers {}
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$x0 < $row_x1 && $x1 > $row_x0 && $y0 < [$box yMax] && $y1 > [$box yMin]} {
            lappend covers [list $x0 $x1]
        }
    }
    if {[llength $covers] == 0} {
        continue
    }

    # Free pieces of the row, between the covered spans
    set pieces {}
    set start $row_x0
    foreach span [lsort -integer -index 0 $covers] {
        lassign $span x0 x1
        if {$x0 > $start} {
            lappend pieces [list $start [expr {min($x0, $row_x1)}]]
        }
        set start [expr {max($start, $x1)}]
    }
    if {$start < $row_x1} {
        lappend pieces [list $start $row_x1]
    }

    set site    [$row getSite]
    set pitch   [$site getWidth]
    set name    [$row getName]
    set orient  [$row getOrient]
    lassign [$row getOrigin] origin_x origin_y
    odb::dbRow_destroy $row
    incr cut

    set index 0
    foreach piece $pieces {
        lassign $piece x0 x1
        # Pieces start on the row's own site grid
        set first [expr {($x0 - $origin_x + $pitch - 1) / $pitch}]
        set last  [expr {($x1 - $origin_x) / $pitch}]
        set sites [expr {$last - $first}]
        if {$sites * $pitch >= $least} {
            odb::dbRow_create $block "${name}_$index" $site [expr {$origin_x + $first * $pitch}] \
                $origin_y $orient HORIZONTAL $sites $pitch
            incr index
        }
    }
}
puts "Rows cut at keep-outs: $cut"

tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME)
