# ============================================================================
# global_place_post.tcl
# Scan stitching, SRAM and port buffers, fence removal
# ============================================================================

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] sram_outputs.tcl]

# The port buffers come after the stitching, which adds the scan ports' own
source [file join [file dirname [info script]] port_buffers.tcl]

# Mux fences off
# The muxes now stand beside their pins, and legalization only nudges them.
# The fences go, because repair cells join them by name and the legalizer
# then left some members a row outside, which the placement check fails.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
