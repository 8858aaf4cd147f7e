# ============================================================================
# clock_delay_cell.tcl
# Tree DEF with six delay cells ahead of a line tap
# ============================================================================

read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(VIEW_DIR)/*.lef] {
    read_lef $lef
}
read_def $::env(CLOCK_DEF)

# About 3 ns more on every line sink, which breaks the insertion limit and,
# in shift mode, the balance between the trees
set block [ord::get_db_block]
set tap   [$block findInst line_tap]
if {$tap eq "NULL"} {
    set tap [$block findInst line_tap_1]
}
if {$tap eq "NULL"} {
    puts "no line tap found"
    exit 1
}
set input [$tap findITerm A]
set net   [$input getNet]
lassign [$tap getLocation] x y
$input disconnect
for {set index 0} {$index < 6} {incr index} {
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_1] bad_delay_$index]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block bad_delay_$index]
    [$cell findITerm X] connect $net
}
$input connect $net

write_def $::env(BAD_DEF)
