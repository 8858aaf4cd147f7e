# ============================================================================
# clock_tap_delay.tcl
# Tree DEF with delay cells ahead of every core tap
# ============================================================================

read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(VIEW_DIR)/*.lef] {
    read_lef $lef
}
read_def $::env(CLOCK_DEF)

# Six delay cells add about 5 ns to every core sink, which breaks the
# insertion limits of the route gate and of the targets. Taps go by the
# names of R16 (core_tap_corner) and of the inverter trunk (core_tap_1).
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_1]
set taps {}
foreach inst [$block getInsts] {
    if {[regexp {^core_tap_([a-z]+|\d+)$} [$inst getName]]} {
        lappend taps $inst
    }
}
if {[llength $taps] == 0} {
    puts "clock_tap_delay: no core tap in $::env(CLOCK_DEF)"
    exit 1
}

foreach tap $taps {
    set input [$tap findITerm A]
    set net   [$input getNet]
    lassign [$tap getLocation] x y
    $input disconnect
    for {set index 0} {$index < 6} {incr index} {
        set name "bad_delay_[$tap getName]_$index"
        set cell [odb::dbInst_create $block $master $name]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        set net [odb::dbNet_create $block ${name}_out]
        [$cell findITerm X] connect $net
    }
    $input connect $net
}
puts "clock_tap_delay: six delay cells ahead of [llength $taps] core taps"

write_def $::env(BAD_DEF)
