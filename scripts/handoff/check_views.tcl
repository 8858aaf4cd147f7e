# ============================================================================
# check_views.tcl
# Reads each hand-off view back and judges it
# ============================================================================

# Runs in OpenROAD on the final netlist, one mode a session: the abstract,
# the mode's timing models and its constraints. Prints one line for each item
# and exits with 1 on any failure, a warning of a reader included.

set check_dir    $::env(CHECK_DIR)
set platform_dir $::env(PLATFORM_DIR)
set view_dir     $::env(VIEW_DIR)
set lib_dir      $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set design       adm_slice
set failures     0

proc report {passed item detail} {
    global failures
    if {$passed} {
        puts [format "PASS  %-34s %s" $item $detail]
    } else {
        puts [format "FAIL  %-34s %s" $item $detail]
        incr failures
    }
}

# Runs a reader and returns its warnings and errors as text, empty if clean
proc read_quietly {command} {
    set text ""
    if {[catch {uplevel #0 [list tee -variable ::read_text -quiet $command]} message]} {
        return "error: $message"
    }
    foreach line [split $::read_text "\n"] {
        if {[regexp {WARNING|ERROR} $line]} {
            append text "$line "
        }
    }
    return [string trim $text]
}

# ----------------------------------------------------------------------------
# Final netlist
# ----------------------------------------------------------------------------

read_liberty $lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach lib [lsort [glob $view_dir/*.lib]] {
    read_liberty $lib
}
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $view_dir/*.lef]] {
    read_lef $lef
}
read_verilog $::env(CHECK_NETLIST)
link_design $design

set ports {}
foreach port [get_ports *] {
    dict set ports [get_full_name $port] [get_property $port direction]
}
report [expr {[dict size $ports] > 0}] netlist/ports "[dict size $ports] ports"

# The die's outline, from the DEF's header
set outline {}
set channel [open $::env(FINAL_DEF) r]
while {[gets $channel line] >= 0} {
    if {[string match "DIEAREA *" $line]} {
        set outline [regexp -all -inline {\-?\d+} $line]
        break
    }
}
close $channel
if {[llength $outline] == 4} {
    lassign $outline x0 y0 x1 y1
    set outline [list $x0 $y0 $x0 $y1 $x1 $y1 $x1 $y0]
}
set xs [lmap {x y} $outline {set x}]
set ys [lmap {x y} $outline {set y}]
set die_box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                 [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]

# Point in the outline, by crossings of its vertical edges
proc in_outline {outline x y} {
    set crossings 0
    set count [expr {[llength $outline] / 2}]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lrange $outline [expr {2 * $i}] [expr {2 * $i + 1}]] ax ay
        set j [expr {($i + 1) % $count}]
        lassign [lrange $outline [expr {2 * $j}] [expr {2 * $j + 1}]] bx by
        if {$ax == $bx && $ax > $x && min($ay, $by) <= $y && $y < max($ay, $by)} {
            incr crossings
        }
    }
    return [expr {$crossings % 2}]
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

set lef $check_dir/$design.lef
set problems [read_quietly [list read_lef $lef]]
report [expr {$problems eq ""}] lef/read $problems

set master ""
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster $design]
    if {$found ne "NULL"} {
        set master $found
    }
}
if {$master eq ""} {
    report 0 lef/macro "no macro $design in $lef"
} else {
    report [expr {[$master getType] eq "BLOCK"}] lef/class [$master getType]

    set size [list [$master getWidth] [$master getHeight]]
    set die_size [list [expr {[lindex $die_box 2] - [lindex $die_box 0]}] [expr {[lindex $die_box 3] - [lindex $die_box 1]}]]
    report [expr {$size eq $die_size}] lef/size "$size against the die's $die_size"
    report [expr {[$master getSite] ne "NULL"}] lef/site [expr {[$master getSite] ne "NULL" ? [[$master getSite] getName] : "none"}]

    # Pins against the netlist's ports
    set lef_pins {}
    set boxes {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        dict set lef_pins $name [string tolower [$mterm getIoType]]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set missing {}
    set turned {}
    dict for {name direction} $ports {
        if {![dict exists $lef_pins $name]} {
            lappend missing $name
        } elseif {[dict get $lef_pins $name] ne $direction} {
            lappend turned $name
        }
    }
    set extra {}
    dict for {name direction} $lef_pins {
        if {![dict exists $ports $name] && $name ni {VDD VSS}} {
            lappend extra $name
        }
    }
    report [expr {![llength $missing]}] lef/ports_present "[llength $missing] ports missing [lrange $missing 0 4]"
    report [expr {![llength $turned]}] lef/directions "[llength $turned] differ [lrange $turned 0 4]"
    report [expr {![llength $extra]}] lef/no_extra_pins "[llength $extra] pins not in the netlist [lrange $extra 0 4]"
    set supply_pins [llength [lsearch -all -index 0 $boxes VDD]]
    set ground_pins [llength [lsearch -all -index 0 $boxes VSS]]
    report [expr {$supply_pins > 0 && $ground_pins > 0}] lef/supply_pins "VDD $supply_pins, VSS $ground_pins shapes"

    # Obstructions: inside the outline, off the pins, on every signal layer
    set outside 0
    set on_pins 0
    set layers {}
    set by_layer {}
    foreach pin $boxes {
        dict lappend by_layer [lindex $pin 1] [lrange $pin 2 5]
    }
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        dict incr layers $layer
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2.0}]
        set y [expr {($y0 + $y1) / 2.0}]
        if {![in_outline $outline $x $y] || ![in_outline $outline [expr {$x0 + 1}] [expr {$y0 + 1}]] \
                || ![in_outline $outline [expr {$x1 - 1}] [expr {$y1 - 1}]]} {
            incr outside
        }
        if {[dict exists $by_layer $layer]} {
            foreach pin [dict get $by_layer $layer] {
                lassign $pin px0 py0 px1 py1
                if {$x0 < $px1 && $px0 < $x1 && $y0 < $py1 && $py0 < $y1} {
                    incr on_pins
                }
            }
        }
    }
    report [expr {!$outside}] lef/obstructions_in_outline "$outside rectangles reach outside the outline"
    report [expr {!$on_pins}] lef/obstructions_off_pins "$on_pins rectangles cover a pin"
    set bare {}
    foreach layer {met1 met2 met3 met4} {
        if {![dict exists $layers $layer]} {
            lappend bare $layer
        }
    }
    report [expr {![llength $bare]}] lef/obstruction_layers "[dict size $layers] layers, none on [join $bare {, }]"
}

# ----------------------------------------------------------------------------
# Timing models of the mode
# ----------------------------------------------------------------------------

# The reader compares each model with the first one read of the same cell, so
# the mode's corners must hold the same arcs. Other modes hold other arcs and
# are read in sessions of their own.
set mode $::env(CHECK_MODE)
set models [lsort [glob -nocomplain $check_dir/${design}_${mode}_*.lib]]
report [expr {[llength $models] == [llength $::env(CHECK_CORNERS)]}] lib/$mode/count \
    "[llength $models] models, [llength $::env(CHECK_CORNERS)] corners"
foreach corner $::env(CHECK_CORNERS) {
    set name ${design}_${mode}_$corner
    set path $check_dir/$name.lib
    if {![file readable $path]} {
        report 0 lib/$name "missing"
        continue
    }
    set problems [read_quietly [list read_liberty $path]]
    if {$problems ne ""} {
        report 0 lib/$name [string range $problems 0 400]
        continue
    }
    set cell [get_lib_cells -quiet $name/$design]
    if {![llength $cell]} {
        report 0 lib/$name "no cell $design in library $name"
        continue
    }
    set absent {}
    dict for {port direction} $ports {
        if {[$cell find_liberty_port $port] eq "NULL"} {
            lappend absent $port
        }
    }
    set clocks [llength [get_lib_pins -quiet $name/$design/* -filter "is_clock"]]
    report [expr {![llength $absent] && $clocks > 0}] lib/$name \
        "[llength $absent] ports missing [lrange $absent 0 4], $clocks clock pins"
}

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------

set path $check_dir/${design}_$mode.sdc
if {![file readable $path]} {
    report 0 sdc/$mode "missing"
} else {
    set problems [read_quietly [list read_sdc $path]]
    report [expr {$problems eq ""}] sdc/$mode [expr {$problems eq "" ? "read clean" : [string range $problems 0 400]}]
}

if {$failures} {
    puts "check_views: $failures item(s) failed"
    exit 1
}
puts "check_views: all items passed"
