# ==============================================================================
# tapcell.tcl  Row cuts around macros and well taps
# ==============================================================================

# Rows within the macro halo are cut, which leaves the SRAM pin fields free.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x $halo_x -halo_width_y $halo_y
