# ============================================================================
# clock_report.tcl
# Clock tree insertion, skew and polarity by mode
# ============================================================================

# Runs in OpenROAD on a placed or routed DEF, one mode a session, at the slow
# corner with the mode's own constraints (their 5% derates included). A
# routed layout is judged on CLOCK_SPEF, the sign-off's slow-corner
# parasitics, where given. Without it a routed layout is extracted with the
# kit's slow-corner rules and via resistances as the sign-off does, and a
# placed one is estimated with the fitted wire values of flow/set_rc.tcl,
# on a global route of its own where CLOCK_GLOBAL_ROUTE is set. Prints one line for
# each item and exits with 1 on any failure or missing input.

set failures 0

proc report {passed item detail} {
    global failures
    if {$passed eq "info"} {
        puts [format "INFO  %-28s %s" $item $detail]
        return
    }
    if {$passed} {
        puts [format "PASS  %-28s %s" $item $detail]
    } else {
        puts [format "FAIL  %-28s %s" $item $detail]
        incr failures
    }
}

proc finish {} {
    global failures
    if {$failures > 0} {
        puts "clock_report: $failures item(s) failed"
        exit 1
    }
    puts "clock_report: all items passed"
    exit 0
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# Insertion is held at every sink of every tree, skew on the core and line
# trees, and in shift mode the mean arrivals of the three trees must lie
# within the balance limit of each other.
set limits [dict create insertion 3.5 core_skew 0.6 line_skew 0.5 shift_balance 1.0]
if {[info exists ::env(CLOCK_LIMITS)]} {
    if {![file readable $::env(CLOCK_LIMITS)]} {
        report 0 inputs "missing: $::env(CLOCK_LIMITS)"
        finish
    }
    set channel [open $::env(CLOCK_LIMITS) r]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*(\w+)\s+([0-9.]+)\s*$} $line -> name value]} {
            dict set limits $name $value
        }
    }
    close $channel
}

# Clocks of each tree by mode, as the mode constraints name them
set modes {
    stm16 {core sys78_clk line rx78_clk reg reg_clk}
    stm4  {core bp19_clk  line rx19_clk reg reg_clk}
    shift {core scan_clk  line scan_clk reg scan_clk}
}
# The first output pin found is the root: Y of the NAND muxes, X of the
# OR and mux cells of layouts up to R16
set roots {core {u_core_ck/u_merge {Y X}} line {u_line_ck/u_merge {Y X}} reg {u_reg_ck/u_select {Y X}}}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set mode [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : ""}]
set platform_dir $::env(PLATFORM_DIR)
set view_dir     $::env(VIEW_DIR)
set lib_dir      $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set rules        $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set spef   [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set global [expr {[info exists ::env(CLOCK_GLOBAL_ROUTE)] && $::env(CLOCK_GLOBAL_ROUTE) ne ""}]
set inputs [list $::env(CLOCK_DEF) $platform_dir/lef/sky130_fd_sc_hd.tlef \
    $platform_dir/lef/sky130_fd_sc_hd_merged.lef $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib \
    flow/set_rc.tcl $rules constraints/adm_slice_$mode.sdc]
if {$spef ne ""} {
    lappend inputs $spef
}
set view_lefs [glob -nocomplain $view_dir/*.lef]
set view_libs [glob -nocomplain $view_dir/*.lib]
set missing {}
foreach path $inputs {
    if {![file readable $path]} {
        lappend missing $path
    }
}
if {[llength $view_lefs] != 3 || [llength $view_libs] != 3} {
    lappend missing "$view_dir/*.lef, *.lib"
}
if {![dict exists $modes $mode]} {
    lappend missing "CLOCK_MODE, one of [dict keys $modes]"
}
report [expr {[llength $missing] == 0}] inputs [expr {[llength $missing] ? "missing: $missing" : "all present"}]
if {[llength $missing] > 0} {
    finish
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

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# Flat names hold slashes of their own, so a SPEF is read with the divider
# that its header names, a bar in the sign-off's files
proc read_flat_spef {path} {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $path] 1]
    sta::set_path_divider $divider
    read_spef $path
    sta::set_path_divider /
}

# The extractor writes a slash divider without escaping the slashes in flat
# names, so its header is changed to a bar before the file is read
proc mark_flat_spef {path} {
    exec sed -i {1,20s/^\*DIVIDER \/$/*DIVIDER |/} $path
}

# The extraction reaches the timer only through a SPEF file, which is
# written to a scratch file and read back.
if {$spef ne ""} {
    set parasitics "SPEF $spef"
    read_flat_spef $spef
} elseif {$routed} {
    set parasitics "extracted, [file tail $rules]"
    foreach {cut ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
        [[ord::get_db_tech] findLayer $cut] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 slow
    extract_parasitics -ext_model_file $rules
    set scratch [file tempfile extracted clock_report.spef]
    close $scratch
    write_spef $extracted
    mark_flat_spef $extracted
    read_flat_spef $extracted
    file delete $extracted
} elseif {$global} {
    # Guides read from a file give no estimate, so the session routes anew
    # with the flow's layers and adjustments
    set parasitics "estimated from global routes"
    source flow/route_setup.tcl
    # The flow's own global route ends with some overflow, which would
    # otherwise stop the session here
    global_route -congestion_iterations 30 -allow_congestion
    estimate_parasitics -global_routing
} else {
    set parasitics "estimated from placement"
    estimate_parasitics -placement
}
report info parasitics $parasitics

# A first timing builds the graph, which extraction alone leaves unbuilt and
# the arrival queries below then crash on
report_worst_slack -max

# Every clock net must carry its wire. Drivers without parasitics are
# otherwise only unread outputs, among them the antenna repair's load
# buffers, whose inputs hang on clock nets and whose outputs drive nothing.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    report 0 parasitics "no annotation report"
    finish
}
set bare_clock {}
set unread 0
foreach line [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        incr unread
    } elseif {[llength [get_property $pin clocks]] > 0
              && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]] > 0} {
        lappend bare_clock $name
    }
}
report [expr {[llength $bare_clock] == 0 && $unread == 0}] parasitics \
    "$unannotated drivers without parasitics, [llength $bare_clock] of them on clock nets [lrange $bare_clock 0 4], $unread not found"

# Antenna repair's repeaters and load gates add delay and load that the
# trees were not balanced for, so none may stand on a clock net
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
    dict set clock_nets $net 1
}
set antenna_cells 0
set antenna_on_clock {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {(^|/)(antbuf|antload)\d+$} [$inst getName]]} {
        continue
    }
    incr antenna_cells
    foreach iterm [$inst getITerms] {
        if {[dict exists $clock_nets [$iterm getNet]]} {
            lappend antenna_on_clock [$inst getName]
            break
        }
    }
}
report [expr {[dict size $clock_nets] > 0 && [llength $antenna_on_clock] == 0}] antenna_cells \
    "[llength $antenna_on_clock] of $antenna_cells antenna repeaters and load gates on [dict size $clock_nets] clock nets [lrange $antenna_on_clock 0 4]"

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
# Insertion and skew
# ----------------------------------------------------------------------------

set means [dict create]
foreach {tree clock} [dict get $modes $mode] {
    lassign [dict get $roots $tree] inst_name pin_names
    set inst [$block findInst $inst_name]
    set root NULL
    if {$inst ne "NULL"} {
        foreach pin_name $pin_names {
            set root [$inst findITerm $pin_name]
            if {$root ne "NULL" && [$root getNet] ne "NULL"} {
                break
            }
        }
    }
    if {$root eq "NULL" || [$root getNet] eq "NULL"} {
        report 0 "$mode $tree root" "$inst_name/{$pin_names} not found"
        continue
    }
    set sinks [tree_sinks [$root getNet]]
    set latest  -1.0
    set earliest 1e9
    set sum 0.0
    set count 0
    foreach name $sinks {
        set pin [get_pins $name]
        set arrival [get_property $pin arrival_max_rise]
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
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {$count == 0} {
        report 0 "$mode $tree $clock" "no timed sink of [llength $sinks]"
        continue
    }
    dict set means $tree [expr {$sum / $count}]

    set limit [dict get $limits insertion]
    report [expr {$latest <= $limit}] "insertion $mode $tree" [format \
        "%s %.3f ns (limit %.2f) over %d sinks, latest %s" $clock $latest $limit $count $latest_pin]

    set skew [expr {$latest - $earliest}]
    if {[dict exists $limits ${tree}_skew]} {
        set limit [dict get $limits ${tree}_skew]
        report [expr {$skew <= $limit}] "skew $mode $tree" [format \
            "%s %.3f ns (limit %.2f), earliest %s" $clock $skew $limit $earliest_pin]
    } else {
        report info "skew $mode $tree" [format "%s %.3f ns, no limit" $clock $skew]
    }
}

if {$mode eq "shift" && [dict size $means] == 3} {
    set values [dict values $means]
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    set limit [dict get $limits shift_balance]
    report [expr {$spread <= $limit}] "balance shift" [format \
        "mean arrivals core %.3f, line %.3f, reg %.3f ns, spread %.3f (limit %.2f)" \
        [dict get $means core] [dict get $means line] [dict get $means reg] $spread $limit]
}

# ----------------------------------------------------------------------------
# Polarity
# ----------------------------------------------------------------------------

# Walks the timing graph from a clock's sources over the net arcs and the
# cell arcs that the mode's case analysis leaves open. Each vertex keeps the
# parities it was reached with (bit 0 even, bit 1 odd), and the pins that
# launch or check data are the sinks.
proc clock_parity {clock} {
    set parity   [dict create]
    set sinks    [dict create]
    set unparsed [dict create]
    set closed   0
    set queue    {}
    foreach source [get_property $clock sources] {
        foreach vertex [$source vertices] {
            lappend queue $vertex 0
        }
    }
    for {set index 0} {$index < [llength $queue]} {incr index 2} {
        set vertex [lindex $queue $index]
        set odd    [lindex $queue $index+1]
        set bit    [expr {1 << $odd}]
        set mask   [expr {[dict exists $parity $vertex] ? [dict get $parity $vertex] : 0}]
        if {$mask & $bit} {
            continue
        }
        dict set parity $vertex [expr {$mask | $bit}]
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            switch -- [$edge role] {
                wire - combinational {
                    if {[$edge is_disabled_constant] || [$edge sim_timing_sense] eq "none"
                        || [$edge is_disabled_constraint] || [$edge is_disabled_cond_default]} {
                        incr closed
                        continue
                    }
                    # The library sense is taken, because the sense after
                    # constants reads unknown on a scan clock gate whose SCE
                    # the mode holds, though its CLK to GCLK arc is positive
                    set sense [$edge sense]
                    if {[$edge is_disabled_loop]} {
                        set sense "loop"
                    }
                    if {$sense eq "positive_unate"} {
                        lappend queue [$edge to] $odd
                    } elseif {$sense eq "negative_unate"} {
                        lappend queue [$edge to] [expr {1 - $odd}]
                    } else {
                        set from [$edge from_pin]
                        dict set unparsed "[get_property [get_cells -of_objects $from] ref_name]\
                            [get_full_name $from] $sense" 1
                    }
                }
                "Reg Clk to Q" - "Latch En to Q" - setup - hold - recovery - removal {
                    dict set sinks $vertex 1
                }
            }
        }
        $edges finish
    }
    return [dict create parity $parity sinks [dict keys $sinks] unparsed [dict keys $unparsed] closed $closed]
}

# Clock pins with the clocks that the timer has at them
set clock_pins [all_registers -clock_pins]
foreach gate [get_cells -quiet -filter "ref_name =~ *dlclkp*" *] {
    lappend clock_pins [$gate find_pin CLK]
}
set timed [dict create]
foreach pin $clock_pins {
    foreach clock [get_property $pin clocks] {
        dict lappend timed [get_name $clock] [get_full_name $pin]
    }
}

set tree_clocks [lsort -unique [dict values [dict get $modes $mode]]]
set clock_names {}
foreach clock [all_clocks] {
    lappend clock_names [get_name $clock]
}
foreach name $tree_clocks {
    if {$name ni $clock_names} {
        report 0 "polarity $mode $name" "no such clock in constraints/adm_slice_$mode.sdc"
    }
}

foreach clock [all_clocks] {
    set name [get_name $clock]
    set walk [clock_parity $clock]
    set reached [dict create]
    set odd {}
    foreach vertex [dict get $walk sinks] {
        set pin [get_full_name [$vertex pin]]
        dict set reached $pin 1
        if {[dict get $walk parity $vertex] != 1} {
            lappend odd $pin
        }
    }
    set missed {}
    if {[dict exists $timed $name]} {
        foreach pin [dict get $timed $name] {
            if {![dict exists $reached $pin]} {
                lappend missed $pin
            }
        }
    }
    set unparsed [dict get $walk unparsed]
    set count [dict size $reached]

    # A clock that no tree takes in this mode may stop at a closed arm gate
    # ahead of every sink
    if {$count == 0 && $name ni $tree_clocks && [dict get $walk closed] > 0
        && [llength $missed] == 0 && [llength $unparsed] == 0} {
        report info "polarity $mode $name" \
            "no sink, stopped at [dict get $walk closed] arc(s) that the mode closes"
        continue
    }

    set detail [format "%d sinks, %d odd, %d missed, %d arcs unparsed" \
        $count [llength $odd] [llength $missed] [llength $unparsed]]
    foreach {label names} [list odd $odd missed $missed unparsed $unparsed] {
        if {[llength $names] > 0} {
            append detail "; $label: [join [lrange $names 0 2] {, }]"
        }
    }
    report [expr {$count > 0 && [llength $odd] == 0 && [llength $missed] == 0 && [llength $unparsed] == 0}] \
        "polarity $mode $name" $detail
}

finish
