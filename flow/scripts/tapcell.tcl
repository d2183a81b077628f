# Rows are cut 2 um around each SRAM, and taps stand 14 um apart.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x 2 -halo_width_y 2
