# ============================================================================
# sram_views.tcl
# Run-time copies of the SRAM Liberty and LEF views
# ============================================================================

# Usage: tclsh flow/sram_views.tcl OUTPUT_DIR
set output_dir [lindex $argv 0]
set kit_dir    $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
file mkdir $output_dir

set macros {
    sky130_sram_1kbyte_1rw1r_8x1024_8
    sky130_sram_2kbyte_1rw1r_32x512_8
    sky130_sram_1kbyte_1rw1r_32x256_8
}

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

foreach macro $macros {
    # Liberty without the pin slew limit
    # The kit sets 0.04 ns on address and mask pins, which no cell meets at
    # the slow corner, so repair stops on it. The SDC sets the block's limit.
    set text [read_file $kit_dir/lib/${macro}_TT_1p8V_25C.lib]
    regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*\n} $text {} text
    write_file $output_dir/${macro}.lib $text

    # LEF with a gate area on every input
    # The kit's LEF has no antenna figures, so without them the router never
    # protects a long net into a macro input.
    set lines {}
    foreach line [split [read_file $kit_dir/lef/${macro}.lef] "\n"] {
        lappend lines $line
        if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
            lappend lines "      ANTENNAGATEAREA 0.06 ;"
        }
    }
    write_file $output_dir/${macro}.lef [join $lines "\n"]
}
