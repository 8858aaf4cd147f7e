# ============================================================================
# clock_antenna_load.tcl
# Tree DEF with an antenna load gate on a clock net
# ============================================================================

read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(VIEW_DIR)/*.lef] {
    read_lef $lef
}
read_def $::env(CLOCK_DEF)

# A buf_1 with an open output, as antenna repair leaves it, beside the
# first core tap
set block [ord::get_db_block]
set tap [$block findInst core_tap_1]
if {$tap eq "NULL"} {
    puts "no core tap found"
    exit 1
}
set net [[$tap findITerm A] getNet]
set gate [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_1] antload900001]
lassign [$tap getLocation] x y
$gate setLocation $x $y
$gate setPlacementStatus PLACED
[$gate findITerm A] connect $net
puts "antload900001 added on [$net getName]"

write_def $::env(BAD_DEF)
