# ============================================================================
# utilization_extra_cells.tcl
# Layout DEF with 0.69 mm2 of extra buffers
# ============================================================================

read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(VIEW_DIR)/*.lef] {
    read_lef $lef
}
read_def $::env(PLACED_DEF)

# 25,000 buf_16 of 27.5 um2 add 10% of the 6.91 mm2 core. R35's floorplan
# alone reads 43%, so any stage of this outline goes past 50% with them.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
set width  [$master getWidth]

# Top row, so that none lands in the notch
set top ""
foreach row [$block getRows] {
    if {$top eq "" || [[$row getBBox] yMin] > [[$top getBBox] yMin]} {
        set top $row
    }
}
set box    [$top getBBox]
set slots  [expr {([$box xMax] - [$box xMin]) / $width}]

# Unconnected, stacked over the row on top of what is placed there
for {set index 0} {$index < 25000} {incr index} {
    set cell [odb::dbInst_create $block $master "extra_cell_$index"]
    $cell setOrient [$top getOrient]
    $cell setLocation [expr {[$box xMin] + ($index % $slots) * $width}] [$box yMin]
    $cell setPlacementStatus PLACED
}
puts [format "utilization_extra_cells: 25000 %s added, %.0f um2" [$master getName] \
    [expr {25000.0 * $width * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]]

write_def $::env(BAD_DEF)
