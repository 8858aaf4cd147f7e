# adm_slice: limits of the specification

kind = "block"
kit  = "sky130hd"

# Planned size is about 37,000 placed cells; synthesis settings alone move
# the count by half, so the ceiling is twice that estimate.
cells = 74000

# The specification's 3% of static drop on each rail is shared with the
# die's grid, because their drops add: the slice takes 2% from its edge
# feed points and leaves 1% to the die.
[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

# SRAM power for the drop analysis, at 77.76 MHz
[power.macro_mw]
sky130_sram_1kbyte_1rw1r_8x1024_8  = 6.0
sky130_sram_2kbyte_1rw1r_32x512_8  = 9.0
sky130_sram_1kbyte_1rw1r_32x256_8  = 9.0

# ---------------------------------------------------------------------------
# Clocks. Modes are stm16, stm4 and shift. The recovered line clocks are
# held at their +20 ppm period. The 25 MHz clocks take the setup
# uncertainty of the slower shelf rate.
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = "sys78_clk"
modes          = ["stm16", "stm4", "shift"]
period_ns      = 12.860
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = "rx78_clk"
modes          = ["stm16", "stm4", "shift"]
period_ns      = 12.859
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = "bp19_clk"
modes          = ["stm16", "stm4", "shift"]
period_ns      = 51.440
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name           = "rx19_clk"
modes          = ["stm16", "stm4", "shift"]
period_ns      = 51.438
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name           = "reg_clk"
modes          = ["stm16", "stm4", "shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# ---------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the port registers
# ---------------------------------------------------------------------------

[[timing.port]]
name     = "line_data*"
modes    = ["stm16"]
input_ns = [0.0, 5.1]

[[timing.port]]
name     = "line_data*"
modes    = ["stm4"]
input_ns = [0.0, 20.6]

[[timing.port]]
name      = "drop_*"
modes     = ["stm16"]
output_ns = [0.0, 6.4]

[[timing.port]]
name      = "drop_*"
modes     = ["stm4"]
output_ns = [0.0, 25.7]

[[timing.port]]
name      = "reg_*"
modes     = ["stm16", "stm4"]
input_ns  = [0.0, 18.0]
output_ns = [0.0, 18.0]

# Scan ports, and every port in shift mode, get 40% of their clock's period.
[[timing.port]]
name       = "*"
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "sky130_fd_sc_hd__buf_4"
load_ff    = 20.0

# ---------------------------------------------------------------------------
# Throughput and rate change, from the testbench's FIGURE lines
# ---------------------------------------------------------------------------

[[goal]]
figure = "bench_words_per_cycle"
min    = 0.9999

[[goal]]
figure = "bench_stm4_words_per_cycle"
min    = 0.9999

[[goal]]
figure = "bench_rate_change_frames"
max    = 5.0

# ---------------------------------------------------------------------------
# Outline, fixed at RTL freeze: 45% utilization over the L-shaped core gives a
# 3,250 x 2,630 um die with a 1,292 x 1,175 um notch. The figure is the
# bounding box.
# ---------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 8547500
