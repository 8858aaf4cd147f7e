# ============================================================================
# clock_polarity_odd.tcl
# Tree DEF with one core trunk inverter taken out
# ============================================================================

read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(VIEW_DIR)/*.lef] {
    read_lef $lef
}
read_def $::env(CLOCK_DEF)

# First inverter of the second trunk level
set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
    if {[string match core_trunk_1_* [$inst getName]]
        && [string match *__clkinv_* [[$inst getMaster] getName]]} {
        lappend names [$inst getName]
    }
}
if {[llength $names] == 0} {
    puts "no core trunk inverter found"
    exit 1
}
set inverter [$block findInst [lindex [lsort -dictionary $names] 0]]

# Its loads move to its input net, which leaves every sink below it with an
# odd count of inversions
set input  [[$inverter findITerm A] getNet]
set output [[$inverter findITerm Y] getNet]
set moved 0
foreach iterm [$output getITerms] {
    if {[[$iterm getInst] getName] eq [$inverter getName]} {
        continue
    }
    $iterm disconnect
    $iterm connect $input
    incr moved
}
puts "removed [$inverter getName], $moved loads moved to [$input getName]"
odb::dbInst_destroy $inverter
odb::dbNet_destroy $output

write_def $::env(BAD_DEF)
