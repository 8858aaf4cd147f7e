# ============================================================================
# adm_slice_stm4.sdc
# STM-4 shelf: core on bp19_clk, line on rx19_clk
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

set_clock_uncertainty -setup 0.4  [get_clocks {sys78_clk rx78_clk}]
set_clock_uncertainty -setup 1.2  [get_clocks {bp19_clk rx19_clk reg_clk}]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: scan is off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_in reaches only the scan inputs of the chain heads, which scan_en = 0
# deselects, so it carries no functional path in this mode
set_case_analysis 0 [get_ports scan_in*]

# Rate 1: the core mux passes bp19_clk and the line mux rx19_clk. The
# other arms' enables are low in this mode, so their clocks stop at the gate.
set_case_analysis 0 [get_pins u_core_ck/u_gate_a/B]
set_case_analysis 1 [get_pins u_core_ck/u_gate_b/B]
set_case_analysis 0 [get_pins u_line_ck/u_gate_a/B]
set_case_analysis 1 [get_pins u_line_ck/u_gate_b/B]

source [file join $constraints_dir adm_slice_common.sdc]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Every crossing between these asynchronous clocks ends in a synchronizer or
# in data held stable until a synchronized qualifier allows it to be taken.
# The bound keeps the skew between bits of one word under the fastest period.
set crossing_bound 10.0
set crossing_pairs {
    {rx78_clk  sys78_clk}
    {sys78_clk rx78_clk}
    {rx19_clk  bp19_clk}
    {bp19_clk  rx19_clk}
    {reg_clk   sys78_clk}
    {sys78_clk reg_clk}
    {reg_clk   rx78_clk}
    {rx78_clk  reg_clk}
    {reg_clk   bp19_clk}
    {bp19_clk  reg_clk}
    {reg_clk   rx19_clk}
    {rx19_clk  reg_clk}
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
# Line interface
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set line_inputs [get_ports line_data*]
set line_outside [at_mean_arrival rx19_clk]
set_input_delay {*}$line_outside -max 20.6 $line_inputs
set_input_delay {*}$line_outside -min 0.0 $line_inputs

# ----------------------------------------------------------------------------
# Drop bus
# ----------------------------------------------------------------------------

set drop_outputs [get_ports drop_*]
set drop_outside [at_mean_arrival bp19_clk]
set_output_delay {*}$drop_outside -max 25.7 $drop_outputs
set_output_delay {*}$drop_outside -min 0.0 $drop_outputs

# ----------------------------------------------------------------------------
# Host port
# ----------------------------------------------------------------------------

set host_inputs  [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set host_outputs [get_ports {reg_ack reg_rdata* reg_irq}]
set host_outside [at_mean_arrival reg_clk]
set_input_delay  {*}$host_outside -max 18.0 $host_inputs
set_input_delay  {*}$host_outside -min 0.0  $host_inputs
set_output_delay {*}$host_outside -max 18.0 $host_outputs
set_output_delay {*}$host_outside -min 0.0  $host_outputs
