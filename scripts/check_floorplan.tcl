# ============================================================================
# check_floorplan.tcl
# Floorplan and scan checks on each stage's DEF
# ============================================================================

# Runs in OpenROAD on the DEF of the stage named by CHECK_STAGE. Every stage
# is held to 45% utilization over the L-shaped core and to the outline,
# keep-out, macro, pin, routing layer and power grid items. Beyond these,
# each stage judges:
#
#   floorplan   scan flops in place of plain flops
#   placed      scan flops, and the scan chains traced from pin to pin
#   cts         as placed, and the built trees against the route gate
#   routed      nothing more, because routing adds no flop and the sign-off
#               measures the routed trees on their own parasitics
#
# Prints one line for each item and exits with 1 on any failure or on a
# missing input.

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : ""}]

set failures 0

proc report {item passed detail} {
    global failures
    if {$passed} {
        puts [format "PASS  %-18s %s" $item $detail]
    } else {
        puts [format "FAIL  %-18s %s" $item $detail]
        incr failures
    }
}

proc note {item detail} {
    puts [format "INFO  %-18s %s" $item $detail]
}

proc finish {} {
    global failures
    if {$failures > 0} {
        puts "check_floorplan: $failures item(s) failed"
        exit 1
    }
    puts "check_floorplan: all items passed"
    exit 0
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
set view_dir     $::env(VIEW_DIR)
set lefs [concat [list $platform_dir/lef/sky130_fd_sc_hd.tlef $platform_dir/lef/sky130_fd_sc_hd_merged.lef] \
    [glob -nocomplain $view_dir/*.lef]]
set inputs [concat [list $::env(PLACED_DEF) $::env(FLOW_CONFIG)] $lefs]
# The netlist serves only the scan items, which the routed stage leaves out
if {$stage ne "routed"} {
    lappend inputs $::env(SYNTH_NETLIST)
}
set missing {}
if {$stage ni {floorplan placed cts routed}} {
    lappend missing "CHECK_STAGE floorplan, placed, cts or routed (given '$stage')"
}
foreach path $inputs {
    if {![file readable $path]} {
        lappend missing $path
    }
}
if {[llength [glob -nocomplain $view_dir/*.lef]] != 3} {
    lappend missing "$view_dir/*.lef"
}
report inputs [expr {[llength $missing] == 0}] [expr {[llength $missing] ? "missing: $missing" : "all present"}]
if {[llength $missing] > 0} {
    finish
}

foreach lef $lefs {
    read_lef $lef
}
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Flow settings from config.mk
set settings [dict create]
set config [open $::env(FLOW_CONFIG) r]
foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
# Polygon points as x y pairs. Some builds give a list of pairs, others a
# vector of point objects.
proc polygon_points {polygon} {
    set points [$polygon getPoints]
    if {[llength $points] != 1} {
        return $points
    }
    set pairs {}
    for {set index 0} {$index < [$points size]} {incr index} {
        set point [$points get $index]
        lappend pairs [list [$point getX] [$point getY]]
    }
    return $pairs
}

set notch_x ""
foreach point [polygon_points [$block getDieAreaPolygon]] {
    lassign $point x y
    if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
        set die_notch_x $x
        set die_notch_y $y
        set notch_x [expr {$x + [$core xMin] - [$die xMin]}]
        set notch_y [expr {$y + [$core yMin] - [$die yMin]}]
    }
}
report outline [expr {$notch_x ne ""}] [format "die %.0f x %.0f um, notch corner at (%.1f, %.1f)" \
    [expr {([$die xMax] - [$die xMin]) / $dbu}] [expr {([$die yMax] - [$die yMin]) / $dbu}] \
    [expr {double($die_notch_x) / $dbu}] [expr {double($die_notch_y) / $dbu}]]
if {$notch_x eq ""} {
    finish
}

# The core L as two boxes: the full-height west arm and the east part
set core_boxes [list \
    [list [$core xMin] $notch_y $notch_x [$core yMax]] \
    [list $notch_x [$core yMin] [$core xMax] [$core yMax]]]
# Utilization counts over the L as drawn in CORE_AREA
set core_area 0.0
set polygon [dict get $settings CORE_AREA]
set corners [llength $polygon]
for {set index 0} {$index < $corners} {incr index 2} {
    set next [expr {($index + 2) % $corners}]
    set core_area [expr {$core_area + [lindex $polygon $index] * [lindex $polygon [expr {$next + 1}]] \
        - [lindex $polygon $next] * [lindex $polygon [expr {$index + 1}]]}]
}
set core_area [expr {abs($core_area) / 2.0}]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Every standard cell counts (logic, clock tree, ties, antenna diodes, taps
# and spares) except fill and decap cells, which only pad the rows.
set cell_area   0.0
set macro_area  0.0
set spare_area  0.0
set pad_area    0.0
set cell_count  0
set tap_count   0
set spare_count 0
set pad_count   0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[regexp {__(fill|decap)_} [$master getName]]} {
        set pad_area [expr {$pad_area + $area}]
        incr pad_count
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[string match spare_* [$inst getName]]} {
            set spare_area [expr {$spare_area + $area}]
            incr spare_count
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            incr tap_count
        } else {
            incr cell_count
        }
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set utilization_limit 45.0
report utilization [expr {$utilization <= $utilization_limit}] [format \
    "%.1f%% of the L-shaped core (%.0f um2) at %s: %d cells, %d taps and %d spares %.0f um2, macros %.0f um2, spares alone %.0f um2 in %d cells" \
    $utilization $core_area $stage $cell_count $tap_count $spare_count $cell_area $macro_area \
    $spare_area $spare_count]
note utilization [format "%d fill and decap cells not counted, %.0f um2" $pad_count $pad_area]

# Area open to placement: the rows less what hard blockages and the macros
# with their halos cover. A box that reaches into a row closes that stretch
# of the row, because a cell takes the full row height.
set closed_boxes {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] || [$blockage getInstance] ne "NULL"} {
        set box [$blockage getBBox]
        lappend closed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        lappend closed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        lappend closed_boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
}
set row_area  0.0
set open_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set spans {}
    foreach closed $closed_boxes {
        lassign $closed bx0 by0 bx1 by1
        if {$by0 < [$box yMax] && $by1 > [$box yMin] && $bx0 < $x1 && $bx1 > $x0} {
            lappend spans [list [expr {max($bx0, $x0)}] [expr {min($bx1, $x1)}]]
        }
    }
    set covered 0
    set reach $x0
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span start end
        if {$end > $reach} {
            incr covered [expr {$end - max($start, $reach)}]
            set reach $end
        }
    }
    set height [expr {double([$box yMax] - [$box yMin]) / $dbu}]
    set row_area  [expr {$row_area + ($x1 - $x0) / double($dbu) * $height}]
    set open_area [expr {$open_area + ($x1 - $x0 - $covered) / double($dbu) * $height}]
}
note utilization [format "%.1f%% of the L-shaped core: cells, taps and spares %.0f um2 and macros %.0f um2 over %.0f um2" \
    $utilization $cell_area $macro_area $core_area]
if {$open_area > 0} {
    note utilization [format "%.1f%% of the area open to placement: cells, taps and spares %.0f um2 over %.0f um2, the rows' %.0f um2 less hard blockages and macros with halos" \
        [expr {100.0 * $cell_area / $open_area}] $cell_area $open_area $row_area]
} else {
    report utilization 0 "no area open to placement: [llength [$block getRows]] rows, $row_area um2"
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set in_notch {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $die_notch_x && [$box yMin] < $die_notch_y} {
        lappend in_notch [$inst getName]
    }
}
report notch [expr {[llength $in_notch] == 0}] "[llength $in_notch] cells in the notch [lrange $in_notch 0 4]"

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

set spacing_faults {}
set closest 1e9
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        set dx [expr {max(0, max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax]))}]
        set dy [expr {max(0, max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax]))}]
        set gap [expr {double(max($dx, $dy)) / $dbu}]
        set closest [expr {min($closest, $gap)}]
        if {$gap < 60.0} {
            lappend spacing_faults "[$first getName]/[$second getName] [format %.1f $gap]"
        }
    }
}
report macro_spacing [expr {[llength $spacing_faults] == 0}] \
    [format "closest pair %.1f um, least 60 um %s" $closest $spacing_faults]

# A macro is flush with the core edge or keeps 30 um from it: its box, grown
# by 30 um on every side that is not flush, must stay inside the L.
proc inside_core {x0 y0 x1 y1} {
    foreach box $::core_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 >= $bx0 && $y0 >= $by0 && $x1 <= $bx1 && $y1 <= $by1} {
            return 1
        }
    }
    return 0
}

set margin [expr {30 * $dbu}]
set edge_faults {}
set grid_faults {}
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - ([$box xMin] in [list [$core xMin] $notch_x] ? 0 : $margin)}]
    set y0 [expr {[$box yMin] - ([$box yMin] in [list [$core yMin] $notch_y] ? 0 : $margin)}]
    set x1 [expr {[$box xMax] + ([$box xMax] == [$core xMax] ? 0 : $margin)}]
    set y1 [expr {[$box yMax] + ([$box yMax] == [$core yMax] ? 0 : $margin)}]
    if {![inside_core $x0 $y0 $x1 $y1]} {
        lappend edge_faults [$inst getName]
    }
    lassign [$inst getLocation] x y
    if {$x % 5 != 0 || $y % 5 != 0} {
        lappend grid_faults [$inst getName]
    }
}
report macro_edges [expr {[llength $edge_faults] == 0}] "30 um from the core edge or flush [join $edge_faults]"
report macro_grid  [expr {[llength $grid_faults] == 0}] "origins on the 0.005 um grid [join $grid_faults]"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The built trees must meet the route gate before routing starts: the clock
# report runs on this DEF in a session of its own for each mode, on the
# placement estimate, with the gate's limits in place of its targets.
if {$stage eq "cts"} {
    set limits_file flow/route_gate.limits
    set clock_script scripts/clock_report.tcl
    if {[info exists ::env(CLOCK_REPORT_CMD)] && $::env(CLOCK_REPORT_CMD) ne ""} {
        set clock_command $::env(CLOCK_REPORT_CMD)
    } else {
        set clock_command [list [info nameofexecutable] -no_init -exit]
    }
    set gate [dict create]
    if {[file readable $limits_file]} {
        set channel [open $limits_file r]
        foreach line [split [read $channel] "\n"] {
            if {[regexp {^\s*(\w+)\s+([0-9.]+)\s*$} $line -> name value]} {
                dict set gate $name $value
            }
        }
        close $channel
    }
    if {![dict exists $gate insertion] || ![dict exists $gate core_skew] || ![file readable $clock_script]} {
        report clock_tree 0 "no route gate limits in $limits_file or no $clock_script"
    } else {
        set ::env(CLOCK_DEF)    $::env(PLACED_DEF)
        set ::env(CLOCK_SPEF)   ""
        set ::env(CLOCK_LIMITS) $limits_file
        foreach mode {stm16 stm4 shift} {
            set ::env(CLOCK_MODE) $mode
            set status [catch {exec {*}$clock_command $clock_script 2>@1} output]
            set figures {}
            set faults {}
            set items 0
            foreach line [split $output "\n"] {
                if {[regexp {^(PASS|FAIL|INFO)\s+(insertion|skew) \S+ (\S+)\s+\S+ ([0-9.]+) ns} $line -> result kind tree value]} {
                    lappend figures "$kind $tree $value"
                } elseif {[regexp {^(PASS|FAIL)\s+(balance) shift.*spread ([0-9.]+)} $line -> result kind value]} {
                    set tree ""
                    lappend figures "balance $value"
                } elseif {[regexp {^FAIL\s+(.*)$} $line -> text]} {
                    lappend faults [regsub -all {\s+} $text " "]
                    continue
                } else {
                    continue
                }
                if {$result ne "INFO"} {
                    incr items
                }
                if {$result eq "FAIL"} {
                    lappend faults [string trim "$kind $tree"]
                }
            }
            set passed [expr {$status == 0 && [llength $faults] == 0 && $items >= 5}]
            if {!$passed && [llength $faults] == 0} {
                lappend faults "the clock report ended without its figures ([lindex [split [string trim $output] "\n"] end])"
            }
            set detail [format "%s on the estimate, limits %.2f ns insertion and %.2f ns core skew: %s" \
                $mode [dict get $gate insertion] [dict get $gate core_skew] [join $figures ", "]]
            if {[llength $faults] > 0} {
                append detail "; failed: [join $faults ", "]"
            }
            report clock_tree $passed $detail
        }
    }
} else {
    note clock_tree "held at the clock tree stage (CHECK_STAGE cts)"
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

# Side of the die boundary a pin lies on
proc pin_side {bterm} {
    global die die_notch_x die_notch_y
    set box [$bterm getBBox]
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box yMin] == [$die yMin]} { return south }
    # Pins on the notch faces stand up to 0.5 um back from the face
    set back [expr {round(0.5 * $::dbu)}]
    if {[$box yMin] >= $die_notch_y && [$box yMin] <= $die_notch_y + $back && [$box xMax] <= $die_notch_x} { return notch_north }
    if {[$box xMin] >= $die_notch_x && [$box xMin] <= $die_notch_x + $back && [$box yMax] <= $die_notch_y} { return notch_east }
    return inside
}

set pin_rules {
    {line_data\[(3[01]|2[0-9]|1[6-9])\]}  notch_north
    rx78_clk                                notch_north
    {line_data\[([0-9]|1[0-5])\]}           notch_east
    rx19_clk                                notch_east
    line_los                                notch_east
    {drop_.*}                               east
    {reg_.*}                                north
    {(sys78|bp19|scan)_clk}                 north
    {(core|line|reg)_rst_n}                 north
    {scan_.*}                               north
}
set side_faults {}
set layer_faults {}
set unplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
        continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        lappend unplaced $name
        continue
    }
    set side [pin_side $bterm]
    set wanted ""
    foreach {pattern rule_side} $pin_rules {
        if {[regexp "^$pattern\$" $name]} {
            set wanted $rule_side
            break
        }
    }
    if {$wanted eq "" || $side ne $wanted} {
        lappend side_faults "$name:$side"
    }
    foreach box [[lindex $pins 0] getBoxes] {
        if {[lsearch {met2 met3} [[$box getTechLayer] getName]] < 0} {
            lappend layer_faults $name
        }
    }
}
report pin_sides [expr {[llength $side_faults] == 0 && [llength $unplaced] == 0}] \
    "each interface on its edge or notch face [lrange $side_faults 0 7] [lrange $unplaced 0 7]"
report pin_layers [expr {[llength $layer_faults] == 0}] "met2 and met3 [lrange $layer_faults 0 7]"

# Line clocks near the reentrant corner, core clocks together at x = 2,190 um,
# scan pins at the west end of the north edge
set placement_faults {}
foreach port {rx78_clk rx19_clk} {
    set box [[$block findBTerm $port] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $die_notch_x) + abs(([$box yMin] + [$box yMax]) / 2 - $die_notch_y)}]
    if {$distance > 100 * $dbu} {
        lappend placement_faults $port
    }
}
foreach port {sys78_clk bp19_clk scan_clk} {
    set box [[$block findBTerm $port] getBBox]
    if {abs(([$box xMin] + [$box xMax]) / 2 - 2190 * $dbu) > 50 * $dbu} {
        lappend placement_faults $port
    }
}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_(mode|en|in|out)} [$bterm getName]] && [[$bterm getBBox] xMax] > [$die xMin] + 400 * $dbu} {
        lappend placement_faults [$bterm getName]
    }
}
report pin_places [expr {[llength $placement_faults] == 0}] \
    "line clocks within 100 um of the corner, core clocks at 2190 um, scan at the west end [lrange $placement_faults 0 7]"

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------

# Orientations of the floorplan: the upper instruction memory is mirrored
# so that both fetch ports face the channel between the two
set orientations {
    u_es0.u_macro   R0    u_es1.u_macro   R0    u_es2.u_macro   R0    u_es3.u_macro   R0
    u_cap0.u_macro  R0    u_cap1.u_macro  R0
    u_imem0.u_macro R0    u_imem1.u_macro MX
    u_dmem.u_macro  R0
}
set orient_faults {}
foreach {name wanted} $orientations {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend orient_faults "$name:missing"
    } elseif {[$inst getOrient] ne $wanted || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend orient_faults "$name:[$inst getOrient]:[$inst getPlacementStatus]"
    }
}
report macro_orient [expr {[llength $orient_faults] == 0 && [llength $macros] == 9}] \
    "[llength $macros] macros, orientation and fixed status [join $orient_faults]"

# ----------------------------------------------------------------------------
# Routing layers and grid
# ----------------------------------------------------------------------------

set layer_settings {}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    lappend layer_settings [expr {[dict exists $settings $name] ? [dict get $settings $name] : "unset"}]
}
report routing_layers [expr {$layer_settings eq {met1 met4}}] "signal layers [join $layer_settings -]"

set grid_layers {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set layers {}
    if {$net ne "NULL"} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                # Pads of the via stacks lie on met2 and met3; straps are long
                set length [expr {max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
                if {![$box isVia] && $length > 10 * $dbu} {
                    lappend layers [[$box getTechLayer] getName]
                }
            }
        }
    }
    dict set grid_layers $net_name [lsort -unique $layers]
}
set grid_ok 1
foreach {net_name layers} $grid_layers {
    if {$layers ne {met1 met4 met5}} {
        set grid_ok 0
    }
}
report power_grid $grid_ok "strap layers by net: $grid_layers"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

if {$stage eq "routed"} {
    note scan_chains "traced at the placed and clock tree stages (CHECK_STAGE placed, cts)"
    finish
}

# Paths of instances of the synchronizer and clock-mux modules, read from the
# synthesized netlist, because the DEF keeps no modules.
set netlist [open $::env(SYNTH_NETLIST) r]
set text [read $netlist]
close $netlist
set children [dict create]
set module ""
foreach line [split $text "\n"] {
    if {[regexp {^\s*module\s+(\S+?)\s*\(} $line -> name]} {
        set module $name
        dict set children $module {}
    } elseif {$module ne "" && [regexp {^\s*(\S+)\s+\\?(\S+)\s*\($} $line -> type instance]} {
        dict lappend children $module [list $type $instance]
    }
}
set excluded {}
proc walk {module path} {
    global children excluded
    foreach child [dict get $children $module] {
        lassign $child type instance
        if {![dict exists $children $type]} {
            continue
        }
        set child_path [expr {$path eq "" ? $instance : "$path/$instance"}]
        if {[regexp {^(adm_sync|adm_reset_sync|adm_clk_mux|adm_clk_scan_mux)} $type]} {
            lappend excluded $child_path
        }
        walk $type $child_path
    }
}
walk adm_slice ""

proc is_synchronizer {name} {
    global excluded
    foreach path $excluded {
        if {[string first "$path/" $name] == 0} {
            return 1
        }
    }
    return 0
}

# Next chain element from a net: through buffers, the inverter pairs and
# delay cells of timing repair, to a scan input, a lockup
# latch or the scan-out gate
proc chain_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" || [string match scan_lockup_* [$inst getName]] || [string match scan_out_gate_* [$inst getName]]} {
                lappend found $iterm
            } elseif {[regexp {__(buf|bufbuf|clkbuf|inv|clkinv)_|__(dlygate|clkdlybuf|dlymetal)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

set lengths {}
set chain_faults {}
set chain_count [expr {$stage eq "floorplan" ? 0 : 8}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set ended 0
    while {$net ne "NULL" && $length < 100000} {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            lappend chain_faults "chain $chain: [llength $loads] next elements after $length flops"
            break
        }
        set inst [[lindex $loads 0] getInst]
        if {[string match scan_out_gate_* [$inst getName]]} {
            set ended 1
            break
        }
        if {[is_synchronizer [$inst getName]]} {
            lappend chain_faults "chain $chain passes [$inst getName]"
        }
        if {![string match scan_lockup_* [$inst getName]]} {
            incr length
        }
        set output [$inst findITerm Q]
        if {$output eq "NULL"} {
            lappend chain_faults "chain $chain: [$inst getName] ([[$inst getMaster] getName]) has no Q"
            break
        }
        set net [$output getNet]
    }
    if {!$ended} {
        lappend chain_faults "chain $chain does not reach its scan_out gate"
    }
    lappend lengths $length
}
if {$stage ne "floorplan"} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest  [tcl::mathfunc::max {*}$lengths]
    set balanced [expr {$shortest > 0 && $longest <= 1.1 * $shortest}]
    report scan_chains [expr {[llength $chain_faults] == 0 && $balanced}] \
        "lengths $lengths, [llength $excluded] synchronizer and mux instances kept out [lrange $chain_faults 0 3]"
}

set plain {}
foreach inst [$block getInsts] {
    if {[regexp {__e?df} [[$inst getMaster] getName]] && ![is_synchronizer [$inst getName]]} {
        lappend plain [$inst getName]
    }
}
report scan_swap [expr {[llength $plain] == 0}] "[llength $plain] plain flops outside synchronizers [lrange $plain 0 3]"

finish
