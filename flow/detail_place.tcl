# ==============================================================================
# detail_place.tcl          Hook before detailed placement
# ==============================================================================

# A tie cell abutting some cells (o21ai_0, and3_1) breaks the kit's npc.2
# spacing rule, so every tie keeps one site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
