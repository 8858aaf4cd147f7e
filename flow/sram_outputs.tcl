# ============================================================================
# sram_outputs.tcl
# A buffer beside every SRAM data output pin
# ============================================================================

# The macros' outputs may drive 27.56 fF. Their read flops sit where the
# logic that reads them is placed, up to 250 um away, and the placement
# estimate of those wires came out at about half the extracted figure, so
# repair left them to the macro. Each used output now drives one buffer
# beside its pin, which repair may neither move nor remove, and the buffer
# drives the rest of the net.
set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDbUnitsPerMicron]
set master [$db findMaster sky130_fd_sc_hd__buf_4]

source [file join [file dirname [info script]] sram_pins.tcl]

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------

set outputs [sram_output_places]
foreach output $outputs {
    lassign $output macro iterm side x y
    set net [$iterm getNet]
    set name "[$macro getName]_[[$iterm getMTerm] getName]_buffer"
    regsub -all {[\[\]./]} $name {_} name
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    # The loads move to the buffer's output, and the macro keeps the net
    set out_net [odb::dbNet_create $block "${name}_out"]
    foreach load [$net getITerms] {
        if {[$load getInst] ne $macro} {
            $load disconnect
            $load connect $out_net
        }
    }
    foreach bterm [$net getBTerms] {
        $bterm disconnect
        $bterm connect $out_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out_net
    set_dont_touch [$buffer getName]
    set_dont_touch [$net getName]
}
puts "SRAM output buffers: [llength $outputs]"

global_connect
