# ============================================================================
# adm_slice.toml
# Sign-off configuration of the slice, following the implementation
# ============================================================================

include = ["signoff/adm_slice.limits.toml", "signoff/adm_slice.power.toml"]
design  = "design.json"

# A finished layout can be judged from a copy with -D layout=FOLDER
[vars]
layout = "build/flow/final"
netlist = "build/flow/synth/adm_slice.v"
# The power check takes the STM-16 workload; the power table also reads
# the STM-4 run with -D power_mode=stm4 -D power_workload=test=stm4
power_mode = "stm16"
power_workload = "test=workload"

[files]
synth = "$netlist"
def   = "$layout/adm_slice.def"
gds   = "$layout/adm_slice.gds"

[power]
mode     = "$power_mode"
workload = "$power_workload"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "stm16"
sdc  = ["constraints/adm_slice_stm16.sdc"]

[[mode]]
name = "stm4"
sdc  = ["constraints/adm_slice_stm4.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/adm_slice_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_8x1024_8"
model = ["tb/sram/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sram/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/sram/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and the scan_out gating are added by the layout flow after the first placement"

# ----------------------------------------------------------------------------
# SRAM input pins
# ----------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["*.u_macro/addr*", "*.u_macro/din*", "*.u_macro/csb*", "*.u_macro/web*", "*.u_macro/wmask*"]
reason = "the macros' typical view sets a 40 ps input transition that no cell of the kit can drive; these pins are held to the constraints' 1.0 ns limit"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another, open only in shift"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["u_host.u_presence.clk_absent"]
to     = ["u_core_ck.enable_a", "u_core_ck.enable_b", "u_line_ck.enable_a", "u_line_ck.enable_b", "u_core_ck.u_absent_*", "u_line_ck.u_absent_*"]
reason = "an absent flag clears the enable flop of an arm whose clock has stopped, asynchronously; with no edges on that clock nothing can go metastable, and the flag is synchronized before the arm may open again"

[[crossing]]
scheme = "synchroniser"
from   = ["line_los"]
to     = ["u_framer.u_los_sync.stage1"]
reason = "loss of signal is an outside pin, asynchronous to the line clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_ck.toggle_a", "u_core_ck.toggle_b", "u_line_ck.toggle_a", "u_line_ck.toggle_b",
          "u_framer.u_fifo.core_busy", "u_framer.u_fifo.line_busy", "u_framer.u_fifo.line_busy_rst",
          "u_framer.u_fifo.read_gray", "u_framer.u_fifo.write_gray",
          "u_host.host_cancel", "u_host.host_req", "u_host.rate_stm4",
          "u_regs.core_irq", "u_regs.host_ack", "u_regs.u_reg_busy_sync.stage2"]
reason = "levels into two-flop synchronizers: Gray FIFO pointers, reset-busy indications and the core's copy of reg_busy_rst, the host request and acknowledge, the rate bit, the clock-presence toggles and the interrupt"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "line_rst_n", "reg_rst_n", "u_host.busy_stretch[3]", "u_regs.busy_stretch[7]"]
reason = "reset pins and the stretched reset-busy levels, each taken through a synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from   = ["u_host.host_addr", "u_host.host_we", "u_host.host_wdata"]
reason = "held in flops from before the request rises until the acknowledge falls, and taken only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.host_rdata"]
to     = ["u_host.reg_rdata"]
reason = "held by the core from before the acknowledge rises until the request falls, and sampled only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_framer.u_fifo.g_word[*].contents"]
reason = "FIFO words, read only where the synchronized Gray write pointer shows them written"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# make handoff builds them beside the layout and copies them into views/

[[rebuilt]]
committed = "views/adm_slice.lef"
built     = "$layout/../handoff/adm_slice.lef"

[[rebuilt]]
committed = "views/adm_slice_stm16_ss_100C_1v60.lib"
built     = "$layout/../handoff/adm_slice_stm16_ss_100C_1v60.lib"

[[rebuilt]]
committed = "views/adm_slice_stm16_tt_025C_1v80.lib"
built     = "$layout/../handoff/adm_slice_stm16_tt_025C_1v80.lib"

[[rebuilt]]
committed = "views/adm_slice_stm16_ff_n40C_1v95.lib"
built     = "$layout/../handoff/adm_slice_stm16_ff_n40C_1v95.lib"

[[rebuilt]]
committed = "views/adm_slice_stm4_ss_100C_1v60.lib"
built     = "$layout/../handoff/adm_slice_stm4_ss_100C_1v60.lib"

[[rebuilt]]
committed = "views/adm_slice_stm4_tt_025C_1v80.lib"
built     = "$layout/../handoff/adm_slice_stm4_tt_025C_1v80.lib"

[[rebuilt]]
committed = "views/adm_slice_stm4_ff_n40C_1v95.lib"
built     = "$layout/../handoff/adm_slice_stm4_ff_n40C_1v95.lib"

[[rebuilt]]
committed = "views/adm_slice_shift_ss_100C_1v60.lib"
built     = "$layout/../handoff/adm_slice_shift_ss_100C_1v60.lib"

[[rebuilt]]
committed = "views/adm_slice_shift_tt_025C_1v80.lib"
built     = "$layout/../handoff/adm_slice_shift_tt_025C_1v80.lib"

[[rebuilt]]
committed = "views/adm_slice_shift_ff_n40C_1v95.lib"
built     = "$layout/../handoff/adm_slice_shift_ff_n40C_1v95.lib"

[[rebuilt]]
committed = "views/adm_slice_stm16.sdc"
built     = "$layout/../handoff/adm_slice_stm16.sdc"

[[rebuilt]]
committed = "views/adm_slice_stm4.sdc"
built     = "$layout/../handoff/adm_slice_stm4.sdc"

[[rebuilt]]
committed = "views/adm_slice_shift.sdc"
built     = "$layout/../handoff/adm_slice_shift.sdc"

[[rebuilt]]
committed = "views/adm_slice_pins.tsv"
built     = "$layout/../handoff/adm_slice_pins.tsv"

[[rebuilt]]
committed = "views/adm_slice_sram_power.tsv"
built     = "$layout/../handoff/adm_slice_sram_power.tsv"
