# ============================================================================
# global_place_post.tcl
# Placer buffers, scan stitching, SRAM and port buffers, spares, fences
# ============================================================================

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] sram_outputs.tcl]

# The port buffers come after the stitching, which adds the scan ports' own
source [file join [file dirname [info script]] port_buffers.tcl]

# Placer buffers out
# Timing-driven placement buffers and sizes against ideal clocks on a
# half-spread placement and kept 12,900 buffers and inverters in R35. The
# buffers steer the spreading, and are taken out once the cells are spread
# and the held buffers at the ports and SRAM outputs stand. Setup is
# repaired once, after the trees.
set placer_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {(^|/)(rebuffer|split)\d+$} [$inst getName]] && ![$inst isDoNotTouch] \
            && [regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} {
        lappend placer_buffers [$inst getName]
    }
}
if {[llength $placer_buffers] > 0} {
    remove_buffers [get_cells $placer_buffers]
}
puts "Placer buffers removed: [llength $placer_buffers]"

# Inverter pairs of the placer go too: an inverter whose loads are all
# placer inverters hands their loads to its own input net. A pair that
# drives a port or a held cell stays.
proc placer_inverter {inst} {
    return [expr {[regexp {(^|/)(rebuffer|split)\d+$} [$inst getName]] && ![$inst isDoNotTouch] \
        && [regexp {__(inv|clkinv)_\d+$} [[$inst getMaster] getName]]}]
}

proc inverter_pins {inst} {
    set input NULL
    set output NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    return [list $input $output]
}

set block [ord::get_db_block]
set pairs 0
set roots {}
foreach inst [$block getInsts] {
    if {[placer_inverter $inst]} {
        lappend roots [$inst getName]
    }
}
foreach name $roots {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    lassign [inverter_pins $inst] input output
    if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]] > 0} {
        continue
    }
    set loads {}
    set whole 1
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set load [$iterm getInst]
        lassign [inverter_pins $load] -> load_output
        if {![placer_inverter $load] || $load_output eq "NULL" || [llength [$load_output getBTerms]] > 0} {
            set whole 0
            break
        }
        foreach far [$load_output getITerms] {
            if {[[$far getInst] isDoNotTouch]} {
                set whole 0
            }
        }
        if {!$whole} {
            break
        }
        lappend loads $load
    }
    if {!$whole || [llength $loads] == 0} {
        continue
    }
    foreach load $loads {
        lassign [inverter_pins $load] -> load_output
        foreach iterm [$load_output getITerms] {
            if {![$iterm isOutputSignal]} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $load
        odb::dbNet_destroy $load_output
        incr pairs
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
puts "Placer inverter pairs removed: $pairs"

# The spares come last, and before the fences go, so that they keep out of
# the fence boxes
source [file join [file dirname [info script]] spare_cells.tcl]

# Mux fences off
# The muxes now stand beside their pins, and legalization only nudges them.
# The fences go, because repair cells join them by name and the legalizer
# then left some members a row outside, which the placement check fails.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
