# ============================================================================
# write_def.tcl
# Exports a stage database as DEF, and its netlist where asked
# ============================================================================

read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)

# Taps, fillers and decaps carry no logic and stay out of the netlist
if {[info exists ::env(STAGE_NETLIST)]} {
    set physical {}
    foreach master [[lindex [[ord::get_db] getLibs] 0] getMasters] {
        if {[regexp {__(tapvpwrvgnd|fill|decap)_} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
    write_verilog -remove_cells $physical $::env(STAGE_NETLIST)
}
