# ============================================================================
# pins.tcl
# Pin placement by interface and edge
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

# Reentrant corner of the die
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    if {$x != $die_x0 && $x != $die_x1 && $y != $die_y0 && $y != $die_y1} {
        set corner_x $x
        set corner_y $y
    }
}

# Places ports in order from (x, y), one pitch apart along (dx, dy). The
# location is the pin's centre, so callers give it 1 um inside the edge.
proc place_port_row {ports layer x y dx dy} {
    set size {0.3 2.0}
    if {$layer eq "met3"} {
        set size {2.0 0.3}
    }
    foreach port $ports {
        place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size
        set x [expr {$x + $dx}]
        set y [expr {$y + $dy}]
    }
}

proc bus {name msb lsb} {
    set bits {}
    for {set bit $msb} {$bit >= $lsb} {incr bit -1} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# ----------------------------------------------------------------------------
# Line interface on the notch faces
# ----------------------------------------------------------------------------

# The pin placer keeps to the bounding box, so the notch faces take explicit
# locations. Both line clocks sit 40 um from the reentrant corner. The
# router keeps the notch under an obstruction, and a pin that touches it is a
# short and at 0.2 um a spacing fault, so these pins stand 0.5 um back from
# the face.
set inside 1.0
set notch_inside 1.5
place_port_row rx78_clk                 met2 [expr {$corner_x - 40.25}] [expr {$corner_y + $notch_inside}] 0 0
place_port_row [bus line_data 31 16]    met2 [expr {$corner_x - 80.27}] [expr {$corner_y + $notch_inside}] -9.2 0

place_port_row rx19_clk                 met3 [expr {$corner_x + $notch_inside}] [expr {$corner_y - 40.46}] 0 0
place_port_row [bus line_data 15 0]     met3 [expr {$corner_x + $notch_inside}] [expr {$corner_y - 80.58}] 0 -9.52
place_port_row line_los                 met3 [expr {$corner_x + $notch_inside}] [expr {$corner_y - 250.58}] 0 0

# ----------------------------------------------------------------------------
# Drop bus on the east edge
# ----------------------------------------------------------------------------

# North of the capture SRAMs, whose top edge lies about 700 um below the
# die's, so that no macro stands between a drop pin and its register
set drop_ports [concat drop_fsync [bus drop_valid 3 0] [bus drop_j1 3 0] [bus drop_data 31 0]]
place_port_row $drop_ports met3 [expr {$die_x1 - $inside}] [expr {$die_y1 - 140.10}] 0 -11.5

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------

# Core clocks at about x = 2,200 um, where the farthest corners of both arms
# lie at the same distance (3.64 mm), with the resets west of them and the
# reg clock and host port east
place_port_row {core_rst_n line_rst_n reg_rst_n} met2 2120.13 [expr {$die_y1 - $inside}] 10.12 0
place_port_row {bp19_clk sys78_clk scan_clk reg_clk} met2 2170.73 [expr {$die_y1 - $inside}] 10.12 0

set host_ports [concat reg_req reg_we reg_ack reg_irq [bus reg_addr 15 0] \
    [bus reg_wdata 31 0] [bus reg_rdata 31 0]]
place_port_row $host_ports met2 2231.45 [expr {$die_y1 - $inside}] 10.12 0

# Scan at the west end of the north edge
set scan_ports [concat scan_mode scan_en [bus scan_in 7 0] [bus scan_out 7 0]]
place_port_row $scan_ports met2 [expr {$die_x0 + 40.25}] [expr {$die_y1 - $inside}] 10.12 0
