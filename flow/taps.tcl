source [file dirname [info script]]/load.tcl

# ROWS BESIDE MACROS
# The kit's cells carry their own well taps, so this step only cuts the rows under the macros.
cut_rows -halo_width_x 0 -halo_width_y 0

save_stage 3_taps
