# ==============================================================================
# padding.tcl  Placement padding before legalization
# ==============================================================================

# A tie cell that abuts some cells (o21ai_0, and3_1) breaks npc.2 in the GDS,
# so it gets one free site on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
