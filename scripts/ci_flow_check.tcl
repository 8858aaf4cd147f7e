# ============================================================================
# ci_flow_check.tcl
# Constraint, macro and supply checks on the placed design
# ============================================================================

# Runs in OpenROAD on the placed DEF with one constraint file (CI_SDC).
# Prints one line for each item and exits with 1 on any failure or missing
# input.

set failures 0

proc report {item passed detail} {
    global failures
    puts [format "%s  %-14s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
    if {!$passed} {
        incr failures
    }
}

proc finish {} {
    global failures
    if {$failures > 0} {
        puts "ci_flow_check: $failures item(s) failed"
        exit 1
    }
    puts "ci_flow_check: all items passed"
    exit 0
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
set view_dir     $::env(VIEW_DIR)
set lib_dir      $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sdc_file     $::env(CI_SDC)
set inputs [list $::env(PLACED_DEF) $sdc_file $platform_dir/lef/sky130_fd_sc_hd.tlef \
    $platform_dir/lef/sky130_fd_sc_hd_merged.lef $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib]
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
report inputs [expr {[llength $missing] == 0}] [expr {[llength $missing] ? "missing: $missing" : "all present"}]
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
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------

# Every object query is wrapped while the constraints are read, so a
# pattern that finds nothing is counted unless the line asked for -quiet.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command original_$command
    proc $command {args} [string map [list @ $command] {
        set result [original_@ {*}$args]
        if {[llength $result] == 0 && [lsearch -exact $args -quiet] < 0} {
            lappend ::unmatched "@ $args"
        }
        return $result
    }]
}
read_sdc $sdc_file
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command {}
    rename original_$command $command
}
report matched [expr {[llength $::unmatched] == 0}] [expr {[llength $::unmatched] ? \
    "[llength $::unmatched] queries match nothing: [lrange $::unmatched 0 4]" : \
    "every query of [file tail $sdc_file] matches"}]

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

# An endpoint that only a set_max_delay from an asynchronous port reaches
# has no clocked check, so check_setup lists it, but the bound times it. It
# passes when a path to it is timed, as sign-off counts it.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set text [string trim [sta::redirect_string_end]]
set open_ends {}
set bounded {}
set other {}
foreach line [split $text "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
        set pins [get_pins -quiet $name]
        if {[llength $pins] == 1 && [llength [find_timing_paths -to $pins -path_delay max]] > 0} {
            lappend bounded $name
        } else {
            lappend open_ends $name
        }
    } elseif {$line ne "" && ![regexp {unconstrained endpoint} $line]} {
        lappend other [string trim $line]
    }
}
set clean [expr {[llength $open_ends] == 0 && [llength $other] == 0}]
set detail [expr {$clean ? "no unconstrained endpoint" : "unconstrained: [lrange $open_ends 0 4] [lrange $other 0 2]"}]
if {$clean && [llength $bounded] > 0} {
    append detail ", [llength $bounded] bounded by set_max_delay alone: [lrange $bounded 0 2]"
}
report constrained $clean $detail

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set macros {}
set faults {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        lappend faults "[$inst getName] not placed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend faults "[$inst getName] outside the die"
    }
    lassign [$inst getLocation] x y
    if {$x % 5 != 0 || $y % 5 != 0} {
        lappend faults "[$inst getName] off the 0.005 um grid"
    }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set a [[lindex $macros $first] getBBox]
        set b [[lindex $macros $second] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend faults "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
        }
    }
}
report macros [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [join $faults ", "] : \
    "[llength $macros] macros inside the die, on the grid, without overlap"}]

set legal [expr {![catch {check_placement} message]}]
report placement $legal [expr {$legal ? "check_placement is clean" : $message}]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set wrong {}
set checked 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        incr checked
        set net [$iterm getNet]
        set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $want} {
            lappend wrong "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
report supplies [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? \
    "[llength $wrong] supply pins off VDD and VSS, as [lrange $wrong 0 2]" : \
    "$checked supply pins on VDD and VSS"}]

finish
