# conb_1 abutting some cells breaks npc.2, so ties get a site of room each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
