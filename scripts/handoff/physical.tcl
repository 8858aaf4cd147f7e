# ============================================================================
# physical.tcl
# Raw abstract, netlists and port loads of the block
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set work_dir     $::env(HANDOFF_WORK)

read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $::env(VIEW_DIR)/*.lef]] {
    read_lef $lef
}
read_def $::env(FINAL_DEF)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Only its pins are kept: the obstructions are redrawn over the L outline.
write_abstract_lef -bloat_occupied_layers $work_dir/abstract_raw.lef

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Masters with supply pins alone (taps, fill, decap) carry no logic and stay
# out of the netlist without supplies; the one with supplies keeps every
# instance for LVS.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_PG_NETLIST)

# ----------------------------------------------------------------------------
# Cell pins on each port's net
# ----------------------------------------------------------------------------

# The abstract's antenna figures are summed from these by the cells' LEF.
set loads [open $work_dir/port_pins.txt w]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pins {}
    foreach iterm [[$bterm getNet] getITerms] {
        lappend pins [[[$iterm getMTerm] getMaster] getName]/[[$iterm getMTerm] getName]
    }
    puts $loads "[$bterm getName] [lsort $pins]"
}
close $loads
