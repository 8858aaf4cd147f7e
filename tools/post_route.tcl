# ============================================================================
# post_route.tcl
# Timing repair on the routed and extracted design
# ============================================================================

# Hold at the fast corner missed by up to 0.08 ns on scan paths once the
# wires were extracted, although placement had repaired it with 0.15 ns of
# margin. The router's own repair times the extracted wires, routes its
# changes and repairs antennas again.
repair_routed_timing -hold_margin 0.05 \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
