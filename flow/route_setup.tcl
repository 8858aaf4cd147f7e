# ============================================================================
# route_setup.tcl
# Routing layers and adjustments for the global route
# ============================================================================

# Set here and not at the floorplan, because the placer reads them too and
# then inflates cells. At 0.45 and 0.35 on met1 and met2 the overflow around
# the microcontroller stayed at 9,000 tracks, every one of them over the
# adjusted capacity with free tracks left (runs/routing.rst).
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.30
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

source [file join [file dirname [info script]] padding.tcl]
