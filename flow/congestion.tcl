# ============================================================================
# congestion.tcl
# Global route of the placed design for overflow and timing
# ============================================================================

foreach library $::env(TIMING_LIBS) {
    read_liberty $library
}
read_db $::env(PLACED_ODB)
read_sdc $::env(PLACED_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Adjustments as the router will use them, set here because the placer reads
# them too and then inflates cells.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

global_route -allow_congestion -congestion_report_file $::env(CONGESTION_REPORT) -verbose

# Slow corner, ideal clocks, wires from the global route
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout}
