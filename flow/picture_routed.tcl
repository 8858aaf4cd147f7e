# ============================================================================
# picture_routed.tcl
# Layout picture of the routed design
# ============================================================================

read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(VIEW_DIR)/*.lef] {
    read_lef $lef
}
read_def $::env(ROUTED_DEF)

# Signal wiring on met1 to met4 and the macros, without the supply grid and
# the fillers
save_image -resolution 6.0 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Tracks/Pref false} \
    -display_option {{Tracks/Non Pref} false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $::env(IMAGE)
