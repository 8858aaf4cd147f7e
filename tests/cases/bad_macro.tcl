# ============================================================================
# bad_macro.tcl
# Placed DEF with one elastic store moved and turned
# ============================================================================

read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(VIEW_DIR)/*.lef] {
    read_lef $lef
}
read_def $::env(PLACED_DEF)

# u_es1 turned to R180, so port 1 faces west, and moved 60 um toward u_es0
set store [[ord::get_db_block] findInst u_es1.u_macro]
lassign [$store getLocation] x y
$store setPlacementStatus PLACED
$store setOrient R180
$store setLocation [expr {$x - 60000}] $y
$store setPlacementStatus FIRM

write_def $::env(BAD_DEF)
