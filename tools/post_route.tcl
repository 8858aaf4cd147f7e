# ============================================================================
# post_route.tcl
# Timing repair on the routed and extracted design
# ============================================================================

# Hold at the fast corner missed by up to 0.08 ns on scan paths once the
# wires were extracted, although placement had repaired it with 0.15 ns of
# margin. The router's own repair times the extracted wires, routes its
# changes and repairs antennas again.

# ----------------------------------------------------------------------------
# Extraction as the sign-off runs it
# ----------------------------------------------------------------------------

# The technology LEF gives the cut layers no resistance, so the sign-off's
# values (ohm per cut) are set on them before any extraction.
foreach {cut ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}

# The router extracts one model of one rules file for every corner, so the
# slow corner's rules serve the hold repair at the fast corner too.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
define_process_corner -ext_model_index 0 slow

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_routed_timing -hold_margin 0.05 -extract_args [list -ext_model_file $rules]
