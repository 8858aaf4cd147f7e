# ============================================================================
# config_late.mk
# Clock tree, routing and finishing settings for adm_slice
# ============================================================================

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The trunk script builds the trunks and sets the tree builder's arguments.
# Timing is repaired after the constraints are read again over the built
# trees, because the port budgets follow the clock arrival.
export PRE_CTS_TCL              = $(PROJECT_ROOT)/flow/cts_trunk.tcl
export POST_CTS_TCL             = $(PROJECT_ROOT)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING   = 1
# The tree builder delayed the core tree by up to 1.07 ns so that paths
# into a later tree kept their hold, and laid single-fanout repeater stages
# along its branches. Hold is left to repair, the internal slew aim is
# raised to 0.6 ns and repeaters stand up to 1.2 mm apart, while register
# clock pins keep 0.2 ns at the slow corner (about 0.12 ns typical).
export CTS_EXTRA_ARGS           = -max_skew 0.2 -no_tree_balance -max_slew 0.6 -max_sink_slew 0.2 \
                                  -distance_between_buffers 1200
export FLOW_SDC_PATH            = $(PROJECT_ROOT)/constraints/adm_slice_flow.sdc

# Setup is repaired once, after the trees, on the placement estimate with
# the fitted wire. Its margin covers the estimate's optimism: on R35 the
# stm4 worst path read 0.65 ns better on the estimate than routed. Hold is
# repaired with margin at the fast corner. The global route's own repair is
# left out; flow/grt_repair.tcl repairs slew, load, fanout and hold there.
export HOLD_SLACK_MARGIN        = 0.15
export SETUP_SLACK_MARGIN       = 0.65
export SKIP_INCREMENTAL_REPAIR  = 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL     = $(PROJECT_ROOT)/flow/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL    = $(PROJECT_ROOT)/flow/antennas.tcl
export SKIP_ANTENNA_REPAIR      = 1
export POST_DETAIL_ROUTE_TCL    = $(PNR_POST_ROUTE_HOOK)

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# Filler cells only, without metal fill, whose shapes the stock stream puts
# on the wrong layers
export USE_FILL                 = 0
