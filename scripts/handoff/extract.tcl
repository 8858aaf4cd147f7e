# ============================================================================
# extract.tcl
# Parasitics of the routed block at one corner
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)

read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $::env(VIEW_DIR)/*.lef]] {
    read_lef $lef
}
read_def $::env(FINAL_DEF)

# The technology LEF gives the cuts no resistance, so the extractor would
# take every via as a short. These are the kit's figures in ohms, from the
# extraction section of its Magic technology file.
set cut_ohms {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
dict for {layer ohms} $cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 $::env(EXTRACT_CORNER)
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
