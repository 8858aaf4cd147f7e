# ============================================================================
# timing_model.tcl
# Liberty model and clock arrivals of one mode at one corner
# ============================================================================

# One corner a session: with several loaded, a generated clock's latency
# mixes them, and the fast model would carry slow clock-to-output figures.
# The SRAM macros have a typical view only, which serves at every corner.

set platform_dir $::env(PLATFORM_DIR)
set mode         $::env(MODEL_MODE)
set corner       $::env(MODEL_CORNER)
set work_dir     $::env(HANDOFF_WORK)

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib [lsort [glob $::env(VIEW_DIR)/*.lib]] {
    read_liberty $lib
}
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $::env(VIEW_DIR)/*.lef]] {
    read_lef $lef
}
read_def $::env(FINAL_DEF)

# The SPEF holds flat names with slashes in them, and its divider is a bar
sta::set_path_divider |
read_spef $::env(MODEL_SPEF)
sta::set_path_divider /

# The model is read at the top with the top's own drivers on its pins, so
# the mode's constraints are read from a copy without the driving cell of
# the ports: with it, the cell's delay would count into every arc and every
# clock arrival, the clock ports' included, and the top would read hold from
# the slice about one buffer better than flat timing does.
set sdc_copy $work_dir/sdc_${mode}_$corner
file mkdir $sdc_copy
set dropped 0
foreach name [list adm_slice_$mode.sdc adm_slice_common.sdc] {
    set stream [open constraints/$name]
    set lines [split [read $stream] "\n"]
    close $stream
    set kept {}
    foreach line $lines {
        if {[regexp {^\s*set_driving_cell\s} $line]} {
            incr dropped
        } else {
            lappend kept $line
        }
    }
    set stream [open $sdc_copy/$name w]
    puts -nonewline $stream [join $kept "\n"]
    close $stream
}
if {$dropped != 1} {
    puts "timing_model: expected one set_driving_cell line in the constraints of $mode, found $dropped"
    exit 1
}

set ::clock_tree_built 1
read_sdc $sdc_copy/adm_slice_$mode.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Mean clock arrivals
# ----------------------------------------------------------------------------

set arrivals [open $work_dir/arrivals_${mode}_$corner.txt w]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set words [at_mean_arrival $clock]
    set reference [expr {[llength $words] > 2 ? [get_full_name [lindex $words 3]] : "-"}]
    puts $arrivals [format "%s %s %.4f %s" $corner $clock [mean_clock_arrival $clock] $reference]
}
close $arrivals

# ----------------------------------------------------------------------------
# Ports timed through an SRAM
# ----------------------------------------------------------------------------

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}
set macro_inputs [get_pins -of_objects [get_cells $macros] -filter "direction == input"]

set through {}
foreach path [find_timing_paths -from [all_inputs] -to $macro_inputs -path_delay min_max \
                  -group_path_count 100000 -endpoint_path_count 1] {
    lappend through [get_full_name [get_property $path startpoint]]
}
foreach path [find_timing_paths -from $macro_inputs -to [all_outputs] -path_delay min_max \
                  -group_path_count 100000 -endpoint_path_count 1] {
    lappend through [get_full_name [get_property $path endpoint]]
}
set listing [open $work_dir/sram_ports_${mode}_$corner.txt w]
foreach port [lsort -unique $through] {
    puts $listing $port
}
close $listing

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

write_timing_model -library_name adm_slice_${mode}_$corner -cell_name adm_slice \
    $work_dir/adm_slice_${mode}_$corner.lib
