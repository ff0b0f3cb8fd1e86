# Rows stop 2 um short of every macro, which keeps cells off the lane and SRAM
# edges without pushing the SRAM register bands away from the pins.
cut_rows -halo_width_x 2.0 -halo_width_y 2.0
