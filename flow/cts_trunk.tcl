# ============================================================================
# cts_trunk.tcl
# Scan clock trunks and the mux arm flop nets
# ============================================================================

# The core, line and reg trees are built after the tree builder's step by
# flow/clock_tree.tcl, because that step first copies every clock inverter
# out to its loads. The builder only sees the short nets of the mux arm
# flops, which CTS_ARGS lists.
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# The scan clock reaches the far muxes through one clkbuf_16 at the pin,
# whose small input keeps the pin's load, and so the core tree in shift, as
# it was, then clkinv_16 stages, an even number of them for each 2.4 mm of
# distance. At 0.6 mm apart, four stages took 1.30 ns over the 2.0 mm to the
# line mux; two stages 1.0 mm apart take about 1.17 ns.
set ::trunk_first_cell sky130_fd_sc_hd__clkbuf_16
set ::trunk_cell  sky130_fd_sc_hd__clkinv_16
set ::trunk_step  [expr {2400 * $dbu}]

foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
        set ::notch_x [expr {$x + [$core xMin] - [$die xMin]}]
        set ::notch_y [expr {$y + [$core yMin] - [$die yMin]}]
    }
}

# Macro boxes with a 15 um margin, which no trunk cell may enter
set ::macro_boxes {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        set box [$inst getBBox]
        set margin [expr {15 * $dbu}]
        lappend ::macro_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

# Moves a point out of any macro to the nearest side of that macro
proc clear_of_macros {x y} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
            lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
        }
    }
    return [list $x $y]
}

proc new_buffer {name x y input_net {master ""}} {
    set block [ord::get_db_block]
    if {$master eq ""} {
        set master $::trunk_cell
    }
    lassign [clear_of_macros $x $y] x y
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    # A net never shares its driver's name, which the netlist readers refuse
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    return $inst
}

# Clock pins on a net, that is every input but those of the driver's own cell
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            if {![$iterm isOutputSignal]} {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

# A trunk of equal stages from a root net to a tap, which then takes the
# given loads. Stages are spread evenly along the straight line, so that
# trunks of different length keep the same number of cells and stay close
# in delay. Returns the tap net.
proc build_trunk {name root_net loads tap_x tap_y stages} {
    set block [ord::get_db_block]
    lassign [root_location $root_net] root_x root_y

    set net $root_net
    for {set stage 0} {$stage < $stages} {incr stage} {
        set fraction [expr {double($stage) / $stages}]
        set x [expr {round($root_x + ($tap_x - $root_x) * $fraction)}]
        set y [expr {round($root_y + ($tap_y - $root_y) * $fraction)}]
        set master [expr {$stage == 0 ? $::trunk_first_cell : $::trunk_cell}]
        set buffer [new_buffer "${name}_trunk_$stage" $x $y $net $master]
        set net [[$buffer findITerm [expr {$stage == 0 ? "X" : "Y"}]] getNet]
    }
    set tap [new_buffer $name $tap_x $tap_y $net]
    set tap_net [output_net $tap Y]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $tap_net
    }
    puts [format "Trunk %-18s %2d stages, tap at (%.0f, %.0f) um, %5d loads" $name $stages \
        [expr {double($tap_x) / [$block getDbUnitsPerMicron]}] [expr {double($tap_y) / [$block getDbUnitsPerMicron]}] \
        [llength $loads]]
    return $tap_net
}

proc mean_location {loads} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $loads {
        lassign [centre [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $loads]
    return [clear_of_macros [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# Centre of a net's driving cell, or of its port
proc root_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [centre [$iterm getInst]]
        }
    }
    set box [[lindex [$net getBTerms] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc root_net {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 30 "clock root $inst_name not found"
    }
    return [output_net $inst $pin]
}

# ----------------------------------------------------------------------------
# Mux arm flops
# ----------------------------------------------------------------------------

set tree_nets {}

# Each source clock reaches its mux gate straight from the port buffer. The
# arm's own flops hang on one buffer beside them, so that they have a tree
# of their own and add no stage to the path through the mux.
foreach port {sys78_clk bp19_clk rx78_clk rx19_clk reg_clk} {
    set net [[$block findBTerm $port] getNet]
    set loads [net_loads $net]
    if {[llength $loads] == 1 && [regexp {__(clk)?buf_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [output_net [[lindex $loads 0] getInst] X]
        set loads [net_loads $net]
    }
    set flops {}
    foreach iterm $loads {
        if {[regexp {^(CLK|CLK_N)$} [[$iterm getMTerm] getName]]} {
            lappend flops $iterm
        }
    }
    if {[llength $flops] == 0} {
        continue
    }
    lassign [mean_location $flops] x y
    set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkbuf_4] ${port}_arm_flops]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set flop_net [odb::dbNet_create $block ${port}_arm_flops_out]
    $flop_net setSigType CLOCK
    [$buffer findITerm X] connect $flop_net
    foreach iterm $flops {
        $iterm disconnect
        $iterm connect $flop_net
    }
    lappend tree_nets [$flop_net getName]
}

# ----------------------------------------------------------------------------
# Shift clock to the three scan arms
# ----------------------------------------------------------------------------

# scan_clk runs from the north edge to the line mux at the corner, about
# 2.3 mm, so the arms far from the pin get a trunk of their own.
set scan_net [[$block findBTerm scan_clk] getNet]
lassign [root_location $scan_net] pin_x pin_y
set index 0
foreach iterm [net_loads $scan_net] {
    lassign [centre [$iterm getInst]] x y
    set length [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$length > 500 * $dbu} {
        # A scan-arm delay cell is held against removal, so the hold is
        # lifted while its input moves to the trunk and set again after
        set load_inst [$iterm getInst]
        set held [$load_inst isDoNotTouch]
        $load_inst setDoNotTouch 0
        set stages [expr {2 * int(ceil(double($length) / $::trunk_step))}]
        set scan_tap [build_trunk scan_arm_$index $scan_net [list $iterm] $x $y $stages]
        $load_inst setDoNotTouch $held
        incr index
    } elseif {[string match u_reg_ck/* [[$iterm getInst] getName]]} {
        # The reg tree is the shortest in shift, so its scan arm takes one
        # more delay cell than the RTL's, a clkdlybuf4s15 of about 0.28 ns,
        # to bring its mean arrival within the balance of the other two
        # trees with room for the estimate
        lassign [centre [$iterm getInst]] x y
        set load_inst [$iterm getInst]
        set held [$load_inst isDoNotTouch]
        $load_inst setDoNotTouch 0
        set delay [new_buffer scan_arm_reg_delay $x $y $scan_net sky130_fd_sc_hd__clkdlybuf4s15_1]
        $iterm disconnect
        $iterm connect [output_net $delay X]
        $load_inst setDoNotTouch $held
        set_dont_touch [$delay getName]
    }
}

# ----------------------------------------------------------------------------
# Trunk rules and tree settings
# ----------------------------------------------------------------------------

global_connect
create_ndr -name clock_trunk -spacing *2 -width *2
foreach inst [$block getInsts] {
    if {[string match *_trunk_* [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                assign_ndr -ndr clock_trunk -net [[$iterm getNet] getName]
            }
        }
        set_dont_touch [$inst getName]
    }
}

set tree_cells {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set ::env(CTS_ARGS) [list -clk_nets $tree_nets \
    -buf_list $tree_cells -sink_clustering_size 24 -apply_ndr none {*}$::env(CTS_EXTRA_ARGS)]
puts "Tree nets: $tree_nets"
