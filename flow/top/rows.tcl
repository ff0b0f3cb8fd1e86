# Rows stop short of every macro, which keeps cells off the lane and SRAM
# edges without pushing the SRAM register bands away from the pins. At 2 um
# the well of the first cell east of an SRAM came within 1.8 um of the SRAM's
# own well (NW.b1, run top-route-1), so the sides keep 2.5 um.
cut_rows -halo_width_x 2.5 -halo_width_y 2.0
