# TIE CELLS
# A tie cell that abuts o21ai_0 or and3_1 breaks npc.2, so one site is kept free beside it.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
