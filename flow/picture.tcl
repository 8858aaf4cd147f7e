# ============================================================================
# picture.tcl
# Layout picture of the placed design
# ============================================================================

read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(VIEW_DIR)/*.lef] {
    read_lef $lef
}
read_def $::env(PLACED_DEF)

# Macros, pins and the density of the placed cells, without the grid
save_image -resolution 6.0 \
    -display_option {Layers/met1 false} \
    -display_option {Layers/met4 false} \
    -display_option {Layers/met5 false} \
    -display_option {Tracks/Pref false} \
    -display_option {{Tracks/Non Pref} false} \
    -display_option {{Heat Maps/Placement Density} true} \
    $::env(IMAGE)
