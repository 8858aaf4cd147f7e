# ============================================================================
# clock_stages.tcl
# Clock tree stage delays against the planned budget
# ============================================================================

# One mode a session, at the slow corner. Without CLOCK_SPEF the wires are
# estimated from the placement with the fitted values the clock report uses,
# so both give the same insertion. CLOCK_TREES adds the line and reg trees.

proc fail {message} {
    puts "FAIL  $message"
    puts "clock_stages: failed"
    exit 1
}

set report_lines {}
proc line {text} {
    global report_lines
    puts $text
    lappend report_lines $text
}

# ----------------------------------------------------------------------------
# Budget
# ----------------------------------------------------------------------------

# Core tree budget at the slow corner, without the 5% late derate of the
# mode constraints: the stages priced by scripts/clock_budget.py, summed
# into four rows. Measured figures carry the derate, so they are compared
# with the budget scaled by it.
set budget [dict create mux 0.514 trunk 1.503 level 0.471 leaf 0.366 other 0.0]
set budget_rows {mux trunk level leaf other}
set budget_names {
    mux   "mux, pin to merge"
    trunk "trunk to the taps"
    level "levels below a tap"
    leaf  "leaf and sink wire"
    other "unclassified"
}
set derate 1.05

# Clocks of each tree by mode, as the mode constraints name them
set modes {
    stm16 {core sys78_clk line rx78_clk reg reg_clk}
    stm4  {core bp19_clk  line rx19_clk reg reg_clk}
    shift {core scan_clk  line scan_clk reg scan_clk}
}
set roots {core u_core_ck/u_merge line u_line_ck/u_merge reg u_reg_ck/u_select}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set mode  [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : ""}]
set trees [expr {[info exists ::env(CLOCK_TREES)] && $::env(CLOCK_TREES) ne "" ? $::env(CLOCK_TREES) : "core"}]
set spef  [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set missing {}
foreach name {CLOCK_DEF PLATFORM_DIR VIEW_DIR PDK_ROOT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        lappend missing $name
    }
}
if {[llength $missing] > 0} {
    fail "inputs: unset $missing"
}

set platform_dir $::env(PLATFORM_DIR)
set view_dir     $::env(VIEW_DIR)
set lib_dir      $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set inputs [list $::env(CLOCK_DEF) $platform_dir/lef/sky130_fd_sc_hd.tlef \
    $platform_dir/lef/sky130_fd_sc_hd_merged.lef $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib \
    flow/set_rc.tcl constraints/adm_slice_$mode.sdc]
if {$spef ne ""} {
    lappend inputs $spef
}
foreach path $inputs {
    if {![file readable $path]} {
        lappend missing $path
    }
}
set view_lefs [glob -nocomplain $view_dir/*.lef]
set view_libs [glob -nocomplain $view_dir/*.lib]
if {[llength $view_lefs] != 3 || [llength $view_libs] != 3} {
    lappend missing "$view_dir/*.lef, *.lib"
}
if {![dict exists $modes $mode]} {
    lappend missing "CLOCK_MODE, one of [dict keys $modes]"
}
foreach tree $trees {
    if {![dict exists $roots $tree]} {
        lappend missing "CLOCK_TREES entry $tree, one of [dict keys $roots]"
    }
}
if {[llength $missing] > 0} {
    fail "inputs: missing $missing"
}

read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach lef $view_lefs {
    read_lef $lef
}
read_liberty $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib $view_libs {
    read_liberty $lib
}
read_def $::env(CLOCK_DEF)

set block [ord::get_db_block]
read_sdc constraints/adm_slice_$mode.sdc
set_propagated_clock [all_clocks]
set rc_corner slow
source flow/set_rc.tcl
if {$spef ne ""} {
    # Flat names hold slashes of their own, so the SPEF is read with the
    # divider that its header names, a bar in the sign-off's files
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    read_spef $spef
    sta::set_path_divider /
    set parasitics "read from [file tail $spef]"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}

# A first timing builds the graph, which the arrival queries need
report_worst_slack -max
set scene [sta::cmd_scene]

# ----------------------------------------------------------------------------
# Sinks of each tree
# ----------------------------------------------------------------------------

# Walks from a root through buffers, inverters, delay cells and clock gates
# to the clock pins of flops, latches and SRAMs.
proc tree_sinks {net} {
    set sinks {}
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[regexp {__(clkbuf|clkinv|buf|inv)_|__(clkdlybuf|dlygate)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } elseif {[regexp {dlclkp} $master] && $pin eq "CLK"} {
                lappend queue [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^(CLK|CLK_N|GATE|GATE_N|clk0|clk1)$} $pin]} {
                lappend sinks "[$inst getName]/$pin"
            }
        }
    }
    return $sinks
}

# ----------------------------------------------------------------------------
# Path helpers
# ----------------------------------------------------------------------------

proc vertex_of {pin} {
    return [lindex [sta::Pin_vertices $pin] 0]
}

# Latest arrival of one transition at a pin, in ns, or "" when no clock
# reaches it
proc arrival_at {pin transition} {
    set path [sta::vertex_worst_arrival_path_rf [vertex_of $pin] $transition max]
    if {$path eq "NULL" || $path eq ""} {
        return ""
    }
    set arrival [expr {[sta::Path_arrival $path] * 1e9}]
    return [expr {abs($arrival) > 1e6 ? "" : $arrival}]
}

proc slew_at {pin transition} {
    return [expr {[sta::Vertex_slew [vertex_of $pin] $transition max] * 1e9}]
}

proc net_of {pin} {
    if {[sta::Pin_is_top_level_port $pin]} {
        return [get_nets -quiet [get_full_name $pin]]
    }
    return [sta::Pin_net $pin]
}

proc load_of {net} {
    return [expr {[sta::Net_capacitance $net $::scene max] * 1e15}]
}

proc fanout_of {net} {
    return [llength [get_pins -quiet -of_objects $net -filter direction==input]]
}

proc short_master {master} {
    return [regsub {^sky130_fd_sc_hd__} $master {}]
}

# Transition at each pin of a path, walked back from the sink. An inverting
# arc flips it. A non-unate arc takes the latest transition that is not
# later than the one after it.
proc transitions {pins sink_transition} {
    set result [list $sink_transition]
    set transition $sink_transition
    for {set index [expr {[llength $pins] - 2}]} {$index >= 0} {incr index -1} {
        set from [lindex $pins $index]
        set to   [lindex $pins [expr {$index + 1}]]
        if {![sta::Pin_is_top_level_port $from] && ![sta::Pin_is_driver $from]} {
            set sense ""
            foreach edge [get_timing_edges -from $from -to $to] {
                set sense [$edge sense]
            }
            if {$sense eq "negative_unate"} {
                set transition [expr {$transition eq "rise" ? "fall" : "rise"}]
            } elseif {$sense ne "positive_unate"} {
                set next [arrival_at $to $transition]
                set chosen ""
                foreach candidate {rise fall} {
                    set value [arrival_at $from $candidate]
                    if {$value ne "" && $value <= $next + 1e-6 && ($chosen eq "" || $value > $best)} {
                        set chosen $candidate
                        set best $value
                    }
                }
                if {$chosen eq ""} {
                    fail "no transition at [get_full_name $from] leads to [get_full_name $to]"
                }
                set transition $chosen
            }
        }
        set result [linsert $result 0 $transition]
    }
    return $result
}

# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------

# Names first: the muxes of the RTL, the trunk, taps, levels and leaves of
# the project clock script (R16 names and the new ones) and the tree
# builder's cells. Cell type second: buffers between the pin and the mux are
# port buffers, buffers and clock gates below the taps are levels. A builder
# cell or a gate below the taps that drives the sink is the leaf, so the
# builder's leaf buffer above a clock gate copy counts as a level. Anything
# else is unclassified.
proc classify_by_name {tree name} {
    set patterns [list \
        "^u_${tree}_ck/u_(merge|select)\$"                merge \
        "^u_${tree}_ck/u_gate_\\w+\$"                      arm \
        "^u_${tree}_ck/g_scan_delay.*u_delay\$"            "scan delay" \
        "^${tree}_tap_\[a-z\]+_trunk_\\d+\$"               trunk \
        "^${tree}_trunk_\\d+_\\d+\$"                       trunk \
        "^${tree}_tap(_\[a-z\]+|_\\d+)?\$"                 tap \
        "^${tree}_level_\\d+\$"                            level \
        "^${tree}_leaf_\\d+\$"                             leaf \
        {^(clkbuf|clkload)}                                 builder]
    foreach {pattern class} $patterns {
        if {[regexp $pattern $name]} {
            return $class
        }
    }
    return ""
}

proc classify_by_type {master region drives_sink} {
    set buffer [regexp {__(clkbuf|clkinv|buf|inv)_} $master]
    set gate   [regexp {__(sdlclkp|dlclkp)_} $master]
    if {$region eq "port" && $buffer} {
        return "port buffer"
    }
    if {$region eq "below" && ($buffer || $gate)} {
        return [expr {$drives_sink ? "leaf" : "level"}]
    }
    return other
}

set budget_row_of {
    pin mux "port buffer" mux "scan delay" mux arm mux merge mux
    trunk trunk tap trunk level level leaf leaf "sink wire" leaf other other
}

# ----------------------------------------------------------------------------
# Stages of one path
# ----------------------------------------------------------------------------

# Rows of a path as dicts: stage, cell, master, fanout, load (fF), input slew
# (ns), delay (ns) and arrival (ns). The pin row holds the wire from the clock
# pin to the first cell, and every later cell row the wire into it and the
# cell itself.
proc path_stages {tree sink_name clock_port} {
    set sink [get_pins $sink_name]
    set path [sta::vertex_worst_arrival_path_rf [vertex_of $sink] rise max]
    if {$path eq "NULL" || $path eq ""} {
        fail "$tree: no path to $sink_name"
    }
    set pins [lreverse [sta::Path_pins $path]]
    set start [lindex $pins 0]
    if {![sta::Pin_is_top_level_port $start] || [get_full_name $start] ne $clock_port} {
        fail "$tree: the path to $sink_name starts at [get_full_name $start], not at $clock_port"
    }
    set edges [transitions $pins rise]

    # Cells on the path as input and output pin index pairs
    set cells {}
    for {set index 1} {$index < [llength $pins] - 1} {incr index} {
        set pin [lindex $pins $index]
        set next [lindex $pins [expr {$index + 1}]]
        if {![sta::Pin_is_driver $pin] && [sta::Pin_is_driver $next] \
                && [sta::Pin_instance $pin] eq [sta::Pin_instance $next]} {
            lappend cells [list $index [expr {$index + 1}]]
        }
    }
    set names {}
    foreach cell $cells {
        lappend names [get_full_name [sta::Pin_instance [lindex $pins [lindex $cell 0]]]]
    }
    set root [dict get $::roots $tree]
    set root_index [lsearch -exact $names $root]
    if {$root_index < 0} {
        fail "$tree: the path to $sink_name does not pass $root"
    }

    # Region of each cell: ahead of the mux, the mux, the trunk up to the
    # last tap, below it
    set first_mux $root_index
    for {set index 0} {$index < $root_index} {incr index} {
        if {[classify_by_name $tree [lindex $names $index]] in {arm "scan delay" merge}} {
            set first_mux $index
            break
        }
    }
    set last_tap -1
    for {set index 0} {$index < [llength $names]} {incr index} {
        if {[classify_by_name $tree [lindex $names $index]] eq "tap"} {
            set last_tap $index
        }
    }

    set rows {}
    set port_arrival [arrival_at $start [lindex $edges 0]]
    set port_net [net_of $start]
    set first_input [lindex $pins [lindex $cells 0 0]]
    set previous [arrival_at $first_input [lindex $edges [lindex $cells 0 0]]]
    lappend rows [dict create stage pin cell $clock_port master port \
        fanout [fanout_of $port_net] load [load_of $port_net] \
        slew [slew_at $start [lindex $edges 0]] delay [expr {$previous - $port_arrival}] arrival $previous]

    set counts [dict create trunk 0 level 0]
    for {set index 0} {$index < [llength $cells]} {incr index} {
        lassign [lindex $cells $index] input_index output_index
        set input  [lindex $pins $input_index]
        set output [lindex $pins $output_index]
        set name   [lindex $names $index]
        set master [get_property [sta::Pin_instance $input] ref_name]
        set region [expr {$index < $first_mux ? "port" : ($index <= $root_index ? "mux" \
            : ($index <= $last_tap ? "trunk" : "below"))}]
        set class [classify_by_name $tree $name]
        set drives_sink [expr {$index == [llength $cells] - 1}]
        if {$class eq "builder"} {
            set class [expr {$drives_sink ? "leaf" : "level"}]
        } elseif {$class eq ""} {
            set class [classify_by_type $master $region $drives_sink]
        }
        set stage $class
        if {$class in {trunk level}} {
            dict incr counts $class
            set stage "$class [dict get $counts $class]"
        }
        set arrival [arrival_at $output [lindex $edges $output_index]]
        set net [net_of $output]
        set row [dict create stage $stage class $class cell $name master [short_master $master] \
            fanout [fanout_of $net] load [load_of $net] \
            slew [slew_at $input [lindex $edges $input_index]] \
            delay [expr {$arrival - $previous}] arrival $arrival]
        if {$::spef ne "" && ![sta::parasitics_annotated $output $::scene]} {
            dict set row note "no parasitics on [get_full_name $net]"
        }
        lappend rows $row
        set previous $arrival
    }

    set sink_arrival [arrival_at $sink rise]
    set sink_master [get_property [sta::Pin_instance $sink] ref_name]
    lappend rows [dict create stage "sink wire" cell $sink_name master [short_master $sink_master] \
        fanout - load - slew [slew_at $sink rise] delay [expr {$sink_arrival - $previous}] \
        arrival $sink_arrival]
    return $rows
}

proc print_stages {title rows} {
    line ""
    line $title
    line [format "  %-12s %-44s %-16s %6s %8s %8s %8s %8s" \
        stage cell master fanout "load fF" "slew ns" "delay ns" "arrival"]
    foreach row $rows {
        set load [dict get $row load]
        line [format "  %-12s %-44s %-16s %6s %8s %8.3f %8.3f %8.3f" \
            [dict get $row stage] [dict get $row cell] [dict get $row master] [dict get $row fanout] \
            [expr {$load eq "-" ? "-" : [format %.1f $load]}] \
            [dict get $row slew] [dict get $row delay] [dict get $row arrival]]
        if {[dict exists $row note]} {
            line "  [string repeat { } 12] note: [dict get $row note]"
        }
    }
}

# Sums the rows into the budget rows. Only the core tree has a budget.
proc print_budget {tree rows} {
    global budget budget_rows budget_names budget_row_of derate
    set sums [dict create]
    set stage_counts [dict create]
    foreach key $budget_rows {
        dict set sums $key 0.0
        dict set stage_counts $key 0
    }
    set total 0.0
    foreach row $rows {
        set class [expr {[dict exists $row class] ? [dict get $row class] : [dict get $row stage]}]
        set key [dict get $budget_row_of $class]
        dict set sums $key [expr {[dict get $sums $key] + [dict get $row delay]}]
        if {$class ni {pin "sink wire"}} {
            dict incr stage_counts $key
        }
        set total [expr {$total + [dict get $row delay]}]
    }
    line [format "  %-22s %6s %9s %8s %9s %8s" "budget row" cells "measured" budget derated over]
    set planned 0.0
    foreach key $budget_rows {
        set measured [dict get $sums $key]
        set count [dict get $stage_counts $key]
        if {$key eq "other" && $count == 0} {
            continue
        }
        if {$tree eq "core"} {
            set limit [dict get $budget $key]
            set planned [expr {$planned + $limit}]
            line [format "  %-22s %6d %9.3f %8.3f %9.3f %+8.3f" [dict get $budget_names $key] $count \
                $measured $limit [expr {$limit * $derate}] [expr {$measured - $limit * $derate}]]
        } else {
            line [format "  %-22s %6d %9.3f %8s %9s %8s" [dict get $budget_names $key] $count $measured - - -]
        }
    }
    if {$tree eq "core"} {
        line [format "  %-22s %6s %9.3f %8.3f %9.3f %+8.3f" total "" $total $planned \
            [expr {$planned * $derate}] [expr {$total - $planned * $derate}]]
    } else {
        line [format "  %-22s %6s %9.3f" total "" $total]
    }
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

line "clock stages, mode $mode, slow corner, parasitics $parasitics"
line "layout [file normalize $::env(CLOCK_DEF)]"

foreach tree $trees {
    set root [dict get $roots $tree]
    set clock [dict get $modes $mode $tree]
    set inst [$block findInst $root]
    if {$inst eq "NULL"} {
        fail "$tree: root $root not found"
    }
    set root_net "NULL"
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set root_net [$iterm getNet]
        }
    }
    if {$root_net eq "NULL"} {
        fail "$tree: root $root drives no net"
    }

    set latest -1.0
    set earliest 1e9
    set count 0
    set sinks [tree_sinks $root_net]
    foreach name $sinks {
        set arrival [get_property [get_pins $name] arrival_max_rise]
        if {$arrival eq "" || $arrival > 1e6} {
            continue
        }
        if {$arrival > $latest} {
            set latest $arrival
            set latest_pin $name
        }
        if {$arrival < $earliest} {
            set earliest $arrival
            set earliest_pin $name
        }
        incr count
    }
    if {$count == 0} {
        fail "$tree: no timed sink of [llength $sinks] below $root"
    }

    line ""
    line [format "%s tree, %s: %d timed sinks, insertion %.3f ns, skew %.3f ns" \
        $tree $clock $count $latest [expr {$latest - $earliest}]]
    foreach {which pin} [list latest $latest_pin earliest $earliest_pin] {
        set rows [path_stages $tree $pin $clock]
        print_stages "$tree $which sink $pin" $rows
        print_budget $tree $rows
    }
}

if {[info exists ::env(STAGES_REPORT)] && $::env(STAGES_REPORT) ne ""} {
    set channel [open $::env(STAGES_REPORT) w]
    puts $channel [join $report_lines "\n"]
    close $channel
}
puts "clock_stages: done"
exit 0
