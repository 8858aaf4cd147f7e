# ============================================================================
# grt_repair.tcl
# Slew, load, fanout and hold repair on the global routes
# ============================================================================

# Setup was repaired once, after the trees. Here the global routes'
# parasitics only drive the repair of slew, capacitance and fanout limits
# and of hold at the fast corner, with the flow's hold margin.
estimate_parasitics -global_routing
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
