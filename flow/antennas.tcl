# ============================================================================
# antennas.tcl
# Antenna repair after the global route
# ============================================================================

# The SRAM inputs carry a gate area from their run-time LEFs, so long nets
# into the macros are protected here too.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
