# ============================================================================
# slack_compare.tcl
# Setup slack of every endpoint, estimated or routed
# ============================================================================

# Runs on one layout in one mode at the slow corner. Without SLACK_SPEF the
# layout is estimated from placement with the fitted wire values of
# flow/set_rc.tcl, as timing repair sees it after the tree stage. With it the
# sign-off's parasitics are read. SLACK_LAYOUT is a database (.odb) or a DEF.
# Writes one line for each constrained endpoint to SLACK_TABLE.

set platform_dir $::env(PLATFORM_DIR)
set view_dir     $::env(VIEW_DIR)
set layout       $::env(SLACK_LAYOUT)
set mode         $::env(SLACK_MODE)
set table        $::env(SLACK_TABLE)
set spef         [expr {[info exists ::env(SLACK_SPEF)] ? $::env(SLACK_SPEF) : ""}]
set threads      [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]

set_thread_count $threads

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [lsort [glob $view_dir/*.lib]] {
    read_liberty $lib
}
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
    read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
    foreach lef [lsort [glob $view_dir/*.lef]] {
        read_lef $lef
    }
    read_def $layout
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Flat names hold slashes of their own, so the SPEF is read with the divider
# that its header names. A timer without set_path_divider takes the header's
# divider by itself.
if {$spef ne ""} {
    set parasitics "SPEF $spef"
    if {[info commands sta::set_path_divider] ne ""} {
        sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
        read_spef $spef
        sta::set_path_divider /
    } else {
        read_spef $spef
    }
} else {
    set parasitics "estimated from placement"
    set rc_corner slow
    source flow/set_rc.tcl
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets count from the mean arrival of the built trees
set ::clock_tree_built 1
read_sdc constraints/adm_slice_$mode.sdc
set_propagated_clock [all_clocks]

puts "SLACK $mode"
puts "PARASITICS $parasitics"
report_worst_slack -max -digits 3

# Every driver with a load must carry its wire, unless it is constant (tie
# cells, which the estimate skips). The others without parasitics are unread
# outputs, such as unused SRAM read data and the antenna repair's load gates.
# An input port is never among them. A wrong divider leaves hundreds of
# loaded nets bare, while the worst slack of R35 did not move.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    puts "slack_compare: no annotation report"
    exit 1
}
set bare {}
foreach line [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        lappend bare $name
        continue
    }
    if {[sta::pin_sim_logic_value $driver] in {0 1}} {
        continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend bare $name
    }
}
if {[llength $bare] > 0} {
    puts "slack_compare: [llength $bare] loaded drivers without parasitics, [lrange $bare 0 9]"
    exit 1
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

# One path per endpoint and path group. An endpoint that several clocks
# capture is found once for each, and keeps its worst.
set worst [dict create]
foreach end [sta::find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1] {
    set pin [$end pin]
    set name [get_full_name $pin]
    set slack [sta::time_sta_ui [$end slack]]
    if {[dict exists $worst $name] && [lindex [dict get $worst $name] 0] <= $slack} {
        continue
    }
    if {[$pin is_top_level_port]} {
        set kind port
    } elseif {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        set kind macro
    } else {
        set kind cell
    }
    dict set worst $name [list $slack [$end check_role] $kind]
}
if {[dict size $worst] == 0} {
    puts "slack_compare: no constrained endpoint"
    exit 1
}

# The first line names the inputs, the last counts the endpoints, so that a
# cut table is told from a whole one
set out [open $table w]
puts $out "# mode $mode, layout $layout, parasitics $parasitics"
puts $out "endpoint\tslack\tcheck\tkind"
dict for {name values} $worst {
    lassign $values slack check kind
    puts $out [format "%s\t%.4f\t%s\t%s" $name $slack $check $kind]
}
puts $out "# endpoints [dict size $worst]"
close $out
puts "ENDPOINTS [dict size $worst] $table"
