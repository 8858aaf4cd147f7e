# ============================================================================
# adm_slice_shift.sdc
# Scan shift: every tree on scan_clk
# ============================================================================

set constraints_dir [file dirname [file normalize [info script]]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name sys78_clk -period 12.860 [get_ports sys78_clk]
create_clock -name bp19_clk  -period 51.440 [get_ports bp19_clk]
create_clock -name rx78_clk  -period 12.859 [get_ports rx78_clk]
create_clock -name rx19_clk  -period 51.438 [get_ports rx19_clk]
create_clock -name reg_clk   -period 40.000 [get_ports reg_clk]
create_clock -name scan_clk  -period 40.000 [get_ports scan_clk]

set_clock_uncertainty -setup 0.4  [get_clocks {sys78_clk rx78_clk}]
set_clock_uncertainty -setup 1.2  [get_clocks {bp19_clk rx19_clk reg_clk scan_clk}]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift: scan_mode selects the scan arm of every root and scan_en the scan path
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# scan_mode clears every functional arm's enable, so no source clock passes
# its gate; only the mux flops and toggles stay on the source clocks.
set_case_analysis 0 [get_pins u_core_ck/u_gate_a/B]
set_case_analysis 0 [get_pins u_core_ck/u_gate_b/B]
set_case_analysis 0 [get_pins u_line_ck/u_gate_a/B]
set_case_analysis 0 [get_pins u_line_ck/u_gate_b/B]

source [file join $constraints_dir adm_slice_common.sdc]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Toggle and select synchronizers between the source clocks and the shift
# clock, which now runs the reg domain. Each ends in a synchronizer.
set crossing_bound 10.0
set crossing_pairs {
    {sys78_clk scan_clk}
    {scan_clk  sys78_clk}
    {bp19_clk  scan_clk}
    {scan_clk  bp19_clk}
    {rx78_clk  scan_clk}
    {scan_clk  rx78_clk}
    {rx19_clk  scan_clk}
    {scan_clk  rx19_clk}
    {bp19_clk  sys78_clk}
    {sys78_clk bp19_clk}
    {rx19_clk  rx78_clk}
    {rx78_clk  rx19_clk}
}
foreach pair $crossing_pairs {
    lassign $pair from_clock to_clock
    # Asynchronous crossing: bounded for setup, no hold relation
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks $from_clock] -to [get_clocks $to_clock]
    # Asynchronous crossing: no hold relation between these clocks
    set_false_path -hold -from [get_clocks $from_clock] -to [get_clocks $to_clock]
}

# Asynchronous inputs: the resets are synchronized, line_los passes a synchronizer
set async_inputs [get_ports {core_rst_n line_rst_n reg_rst_n line_los}]
# Asynchronous pins: bounded to reach their synchronizers within one fast period
set_max_delay $crossing_bound -ignore_clock_latency -from $async_inputs
# Asynchronous pins: no hold relation to any clock
set_false_path -hold -from $async_inputs

# ----------------------------------------------------------------------------
# Ports in shift: 40% of the scan period each way
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set shift_budget 16.0
set shift_inputs  [get_ports {line_data* reg_req reg_we reg_addr* reg_wdata* scan_in*}]
set shift_outputs [get_ports {drop_* reg_ack reg_rdata* reg_irq scan_out*}]
set shift_outside [at_mean_arrival scan_clk]
set_input_delay  {*}$shift_outside -max $shift_budget $shift_inputs
set_input_delay  {*}$shift_outside -min 0.0           $shift_inputs
set_output_delay {*}$shift_outside -max $shift_budget $shift_outputs
set_output_delay {*}$shift_outside -min 0.0           $shift_outputs
