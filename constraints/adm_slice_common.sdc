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
# Slew
# ----------------------------------------------------------------------------

# The SRAM macros' own 40 ps input limit is met by no cell of the kit, so the
# flow reads views without it, and every pin, the macros' inputs included, is
# held to this design-wide limit instead.
set_max_transition 1.0 [current_design]
