source [file dirname [info script]]/load.tcl

# ROWS BESIDE MACROS
# The kit's cells carry their own well taps, so this step only cuts the rows under the macros. Rows stop
# 1 um short of a macro's side: where a macro stands on the site grid, the Metal1 rails would otherwise
# end on its Metal1 obstruction, which the router's check counts as a short.
cut_rows -halo_width_x 1 -halo_width_y 0

save_stage 3_taps
