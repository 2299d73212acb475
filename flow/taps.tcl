source [file dirname [info script]]/load.tcl

# ROWS BESIDE MACROS
# The kit's cells carry their own well taps, so this step only cuts the rows under the macros. Rows keep
# 2 um from every macro edge. Where a macro stands on the site grid, the Metal1 rails would otherwise end on
# its Metal1 obstruction, which the router's check counts as a short. Along the pin edge the macro's N-well
# reaches 0.2 um beyond its outline, and the P-well between it and a row's N-well must be 1.8 um wide
# (NW.b1).
cut_rows -halo_width_x 2 -halo_width_y 2

save_stage 3_taps
