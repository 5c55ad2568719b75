# ==============================================================================
# padding.tcl  Placement padding around tie cells
# ==============================================================================

# A conb_1 that abuts some cells (o21ai_0, and3_1) breaks the npc.2 spacing
# rule, so one free site is kept on each side of it at every legalization.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
