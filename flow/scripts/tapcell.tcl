# Rows around the macros and well taps
# A 4 um halo keeps cells clear of the SRAM pins while the pin drivers can still sit within a
# few microns of them.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x 4 -halo_width_y 4
