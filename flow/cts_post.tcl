# ============================================================================
# cts_post.tcl
# Constraints over the built trees, then timing repair
# ============================================================================

source [file join [file dirname [info script]] padding.tcl]

# ----------------------------------------------------------------------------
# Core, line and reg trees
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_gate_split.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

# The core trunk splits two, eight and four ways. Its long stages down the
# arms then end at four inverters, where a split of 2, 4 and 8 hung eight
# on them and slowed the far foot of the east arm behind a 0.65 ns edge.
set block [ord::get_db_block]
set tree_cells {}
foreach {prefix root fanouts} {core u_core_ck/u_merge {2 8 4} line u_line_ck/u_merge {4} reg u_reg_ck/u_select {2}} {
    set root_net [[[$block findInst $root] findITerm Y] getNet]
    lappend tree_cells {*}[build_clock_tree $prefix $root_net $fanouts]
}

# Trunk and tap nets run at double width and spacing. Every tree cell is
# held against repair, which would otherwise resize or buffer the trees.
# The rule exists already where the scan clock trunks were built
if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
    create_ndr -name clock_trunk -spacing *2 -width *2
}
foreach inst $tree_cells {
    if {[regexp {_(trunk|tap)_} [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                assign_ndr -ndr clock_trunk -net [[$iterm getNet] getName]
            }
        }
    }
}
global_connect
detailed_placement

# The port budgets count from the mean clock arrival at the port registers,
# which the constraints can only find once the trees exist. They are read
# again once the taps are balanced.
set ::clock_tree_built 1
source $::env(FLOW_SDC_PATH)
set_propagated_clock [all_clocks]
# A level gets delay cells only where it comes 0.15 ns or more before the
# tree's latest sink. On the sign-off's parasitics a delay cell took about
# 0.28 ns where the estimate gave 0.19, and a level raised close to the
# target then became the tree's latest sink (R28). At 0.2 ns, R50's latest
# sink came 0.16 ns later routed than estimated, behind a 1.85 mm trunk
# stage, while its earliest levels stood unraised, and the core skew read
# 0.650 ns routed; at 0.15 ns R54 reads 0.546 ns.
foreach {prefix kind window} {core tap 0.05 core level 0.15 line tap 0.05 reg tap 0.05} {
    balance_taps $prefix $kind $window
}

# Smaller gates, leaves and levels where the sinks have room, on the
# balanced core and reg trees. Ahead of the balance, the level step lifted
# the core tree's mean by 0.149 ns before a single delay cell stood, and was
# taken back.
source [file join [file dirname [info script]] clock_recovery.tcl]
set recovery_report [open $::env(REPORTS_DIR)/clock_recovery.tsv w]
puts $recovery_report "instance\tkind\told\tnew"
foreach prefix {core reg} {
    recover_clock_tree $prefix $recovery_report
}
close $recovery_report

# Tree cells, and the clock gates of the core and reg trees at their new
# sizes, are held against repair
foreach inst [$block getInsts] {
    if {[regexp {^(core|line|reg)_(trunk|tap|level|leaf)_} [$inst getName]]} {
        set_dont_touch [$inst getName]
    }
}
foreach prefix {core reg} {
    foreach inst [dict get [recovery_cells $prefix] gate] {
        set_dont_touch [$inst getName]
    }
}
global_connect
source $::env(FLOW_SDC_PATH)
set_propagated_clock [all_clocks]
report_clock_latency

# The gate copies leave each enable net with up to 30 far-apart loads,
# which placement's repair never saw. Their slew, load and fanout are
# repaired first: the setup repair otherwise began at -5.6 ns on the
# copies' enable pins and resized 9,100 cells to mend what was a slew
# fault.
repair_design -verbose
global_connect
detailed_placement
estimate_parasitics -placement

# Setup is repaired once, to the margin, and the slack beyond it is given
# back for area and power
set_opt_config -spend_slack 1
repair_timing_helper
global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
