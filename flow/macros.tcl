# ============================================================================
# macros.tcl
# SRAM placement from the data flow, and channel blockages
# ============================================================================

# The flow sources this file inside a procedure, so the values that the
# procedures below read are set in the global namespace.
set block     [ord::get_db_block]
set ::dbu     [$block getDbUnitsPerMicron]
set dbu       $::dbu
set core      [$block getCoreArea]
set die       [$block getDieArea]
set ::core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x0   $::core_x0
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
        set notch_x [expr {double($x + [$core xMin] - [$die xMin]) / $dbu}]
        set notch_y [expr {double($y + [$core yMin] - [$die yMin]) / $dbu}]
    }
}

# ----------------------------------------------------------------------------
# Grid and spacing
# ----------------------------------------------------------------------------

# Every top edge sits 0.8 um above a multiple of 6.9 um, because other
# offsets left the router short of tracks at the pins along it on sky130.
set ::edge_pitch  6.9
set ::edge_offset 0.8
set ::site_width  0.46
set edge_pitch    $::edge_pitch
set edge_margin   30.0
set macro_gap     60.0

proc snap_top {top} {
    return [expr {ceil(($top - $::edge_offset) / $::edge_pitch) * $::edge_pitch + $::edge_offset}]
}

proc snap_x {x} {
    return [expr {$::core_x0 + round(($x - $::core_x0) / $::site_width) * $::site_width}]
}

# Gap that puts the next macro's top edge on the grid too
proc stack_gap {height least} {
    return [expr {ceil(($height + $least) / $::edge_pitch) * $::edge_pitch - $height}]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]]
}

proc put_macro {inst x top orient} {
    lassign [macro_size $inst] width height
    set y [expr {round(($top - $height) * 200.0) / 200.0}]
    place_macro -macro_name [$inst getName] -location [list [snap_x $x] $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

proc find_macro {path} {
    set inst [[ord::get_db_block] findInst $path]
    if {$inst eq "NULL"} {
        utl::error FLW 10 "macro $path not found"
    }
    return $inst
}

# ----------------------------------------------------------------------------
# Elastic stores, west arm
# ----------------------------------------------------------------------------

# A 2 x 2 array, R0, so that port 1 (read) faces east toward the interchanger.
# Port 0 (write) is fed from a 150 um strip on the west and from channels of
# about 100 um. The lower row stays 150 um above the notch for the line bus.
set es0 [find_macro u_es0.u_macro]
lassign [macro_size $es0] es_width es_height
set es_column_gap 100.0
set es_row_gap    [stack_gap $es_height 100.0]
set es_x0  [expr {$core_x0 + 150.0}]
set es_x1  [expr {$es_x0 + $es_width + $es_column_gap}]
set es_top [snap_top [expr {$notch_y + 150.0 + 2 * $es_height + $es_row_gap}]]
set es_low [expr {$es_top - $es_height - $es_row_gap}]

put_macro $es0                        $es_x0 $es_low R0
put_macro [find_macro u_es1.u_macro]  $es_x1 $es_low R0
put_macro [find_macro u_es2.u_macro]  $es_x0 $es_top R0
put_macro [find_macro u_es3.u_macro]  $es_x1 $es_top R0

# ----------------------------------------------------------------------------
# Instruction memories, south arm beside the notch
# ----------------------------------------------------------------------------

# Stacked with both fetch ports (port 1) on the channel between them, which
# leads east to the microcontroller: the lower one R0, the upper one MX. The
# host ports (port 0) face the south edge and the capture banks. Both keep
# 60 um from the notch face for the pins on their west sides. The lower one
# is placed from the level of the notch's north face, one memory and 120 um
# below it, rather than from the south edge, because the clock reach counts
# from the north edge and the band along the south edge lies beyond it. The
# channel between them is 180 um: at 122 um the fetch buses overflowed it.
set imem0 [find_macro u_imem0.u_macro]
lassign [macro_size $imem0] imem_width imem_height
set imem_x    [expr {$notch_x + 60.0}]
set imem0_top [expr {[snap_top $notch_y] - $imem_height - [stack_gap $imem_height 120.0]}]
set imem_gap  [stack_gap $imem_height 180.0]
set imem1_top [expr {$imem0_top + $imem_height + $imem_gap}]

put_macro $imem0                         $imem_x $imem0_top R0
put_macro [find_macro u_imem1.u_macro]   $imem_x $imem1_top MX

# ----------------------------------------------------------------------------
# Capture banks, south side of the corner block
# ----------------------------------------------------------------------------

# Side by side, R0: port 0 (overhead writes) faces west and south toward the
# overhead unit, port 1 (register reads) north toward the register bus. The
# 260 um below them carries their write buses and the microcontroller's
# traffic to the corner block. The 100 um between them takes the control
# pins of both ports.
set cap0 [find_macro u_cap0.u_macro]
lassign [macro_size $cap0] cap_width cap_height
set cap_top [snap_top [expr {$imem1_top + 260.0 + $cap_height}]]
set cap0_x  [expr {$notch_x + 150.0}]
set cap1_x  [expr {$cap0_x + $cap_width + 100.0}]

put_macro $cap0                          $cap0_x $cap_top R0
put_macro [find_macro u_cap1.u_macro]    $cap1_x $cap_top R0

# ----------------------------------------------------------------------------
# Data memory, east of the instruction memories
# ----------------------------------------------------------------------------

# R0: port 0 faces west and south, toward the microcontroller in the 260 um
# channel and below. Its top edge keeps 100 um under the capture banks. At
# 200 um the channel overflowed on met2 along the instruction memories.
set dmem [find_macro u_dmem.u_macro]
lassign [macro_size $dmem] dmem_width dmem_height
set dmem_x   [expr {$imem_x + $imem_width + 260.0}]
set dmem_top [expr {[snap_top [expr {$cap_top - $cap_height - 100.0}]] - $edge_pitch}]

put_macro $dmem $dmem_x $dmem_top R0

# ----------------------------------------------------------------------------
# Channel blockages
# ----------------------------------------------------------------------------

# Soft blockages over the gaps between facing macros keep the placer from
# filling them with logic, which overflowed their mouths at global route.
set macros {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        lappend macros $inst
    }
}

set channel_limit [expr {120.0 * $dbu}]
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        set x0 [expr {max([$a xMin], [$b xMin])}]
        set x1 [expr {min([$a xMax], [$b xMax])}]
        set y0 [expr {max([$a yMin], [$b yMin])}]
        set y1 [expr {min([$a yMax], [$b yMax])}]
        if {$x0 < $x1 && $y1 < $y0 && $y0 - $y1 <= $channel_limit} {
            set blockage [odb::dbBlockage_create $block $x0 $y1 $x1 $y0]
            $blockage setSoft
        } elseif {$y0 < $y1 && $x1 < $x0 && $x0 - $x1 <= $channel_limit} {
            set blockage [odb::dbBlockage_create $block $x1 $y0 $x0 $y1]
            $blockage setSoft
        }
    }
}

# The line bus enters on the notch's east edge, 60 um from the west edge of
# u_imem1. Logic that gathered in that channel sent its wires north past
# the notch's corner, which overflowed there at global route by up to 3.6
# times the tracks once the placement without the placer's buffers had
# 660 gates in it. The channel between the notch and any macro that faces
# it takes a soft blockage like the others; the held port buffers at the
# pins stay.
set notch_left  [expr {round($notch_x * $dbu)}]
set notch_top   [expr {round($notch_y * $dbu)}]
set notch_bottom [$core yMin]
set notch_west   [$core xMin]
foreach macro $macros {
    set box [$macro getBBox]
    set gap_x [expr {[$box xMin] - $notch_left}]
    set y0 [expr {max([$box yMin], $notch_bottom)}]
    set y1 [expr {min([$box yMax], $notch_top)}]
    if {$gap_x > 0 && $gap_x <= $channel_limit && $y0 < $y1} {
        set blockage [odb::dbBlockage_create $block $notch_left $y0 [$box xMin] $y1]
        $blockage setSoft
        puts [format "Notch channel blockage beside %s: %.0f x %.0f um" [$macro getName] \
            [expr {double($gap_x) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
    }
    set gap_y [expr {[$box yMin] - $notch_top}]
    set x0 [expr {max([$box xMin], $notch_west)}]
    set x1 [expr {min([$box xMax], $notch_left)}]
    if {$gap_y > 0 && $gap_y <= $channel_limit && $x0 < $x1} {
        set blockage [odb::dbBlockage_create $block $x0 $notch_top $x1 [$box yMin]]
        $blockage setSoft
        puts [format "Notch channel blockage below %s: %.0f x %.0f um" [$macro getName] \
            [expr {double($x1 - $x0) / $dbu}] [expr {double($gap_y) / $dbu}]]
    }
}
