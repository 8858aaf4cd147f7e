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

[files]
synth = "$netlist"
def   = "$layout/adm_slice.def"
gds   = "$layout/adm_slice.gds"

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
