# ============================================================================
# adm_slice_flow.sdc
# Implementation constraints: STM-16 with shift left free
# ============================================================================

# The layout is built against STM-16, the tightest functional mode. scan_mode
# and scan_en are left free so that placement, the tree and hold repair also
# see the shift paths, which the shift mode's sign-off holds at scan_clk.
# Every port that the shift mode times against scan_clk carries the same
# budget here as well, beside its functional one.

set flow_constraints_dir [file dirname [file normalize [info script]]]

source [file join $flow_constraints_dir adm_slice_stm16.sdc]

unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Shift clock
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 40.000 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2  [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

# scan_clk and the functional clocks share the trees behind the muxes but
# never run together, because scan_mode selects one arm
set_clock_groups -physically_exclusive \
    -group [get_clocks scan_clk] \
    -group [get_clocks {sys78_clk bp19_clk rx78_clk rx19_clk reg_clk}]

unset_case_analysis [get_ports scan_in*]

set scan_outside [at_mean_arrival scan_clk]
set_input_delay  {*}$scan_outside -max 16.0 [get_ports {scan_in* scan_en}]
set_input_delay  {*}$scan_outside -min 0.0  [get_ports {scan_in* scan_en}]

# scan_mode is set by the tester before any clock runs and never changes
# under a clock, so it is timed to no edge (its gate checks included)
set_false_path -from [get_ports scan_mode]
set_output_delay {*}$scan_outside -max 16.0 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0.0  [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Ports in shift
# ----------------------------------------------------------------------------

# In shift the line inputs, the host port and the drop bus are timed against
# scan_clk, which their functional delays do not cover, so hold repair never
# saw those paths. Once the trees are built they get the shift budgets here
# as well, by -add_delay so that the functional delays still stand, and the
# exclusive clock groups keep each relation to its own clock. Synthesis and
# placement go without them, because synthesis took the ideal scan_clk
# relation of reg_addr to u_host.reg_rdata as missed by 2 ns and then
# relaxed every clock.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set shift_budget  16.0
    set shift_inputs  [get_ports {line_data* reg_req reg_we reg_addr* reg_wdata*}]
    set shift_outputs [get_ports {drop_* reg_ack reg_rdata* reg_irq}]
    set_input_delay  {*}$scan_outside -max $shift_budget -add_delay $shift_inputs
    set_input_delay  {*}$scan_outside -min 0.0           -add_delay $shift_inputs
    set_output_delay {*}$scan_outside -max $shift_budget -add_delay $shift_outputs
    set_output_delay {*}$scan_outside -min 0.0           -add_delay $shift_outputs
}
