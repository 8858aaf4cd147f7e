# ============================================================================
# adm_slice_common.sdc
# Derates, drivers, loads and limits shared by every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set input_ports  [all_inputs]
set output_ports [all_outputs]

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $input_ports
set_load 0.020 $output_ports

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10%
set sram_masters [get_lib_cells -quiet {*/sky130_sram_1kbyte_1rw1r_8x1024_8 */sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -early 0.90 -cell_delay $sram_masters
set_timing_derate -late  1.10 -cell_delay $sram_masters

# ----------------------------------------------------------------------------
# SRAM input slew
# ----------------------------------------------------------------------------

# The macros' own 40 ps input limit is met by no cell of the kit; their
# address, data and control pins are held to 0.5 ns here instead.
set sram_cells  [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
set sram_inputs [get_pins -of_objects $sram_cells -filter "direction == input"]
set_max_transition 0.5 $sram_inputs
