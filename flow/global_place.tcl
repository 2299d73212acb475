source [file dirname [info script]]/load.tcl

# FIRST GLOBAL PLACEMENT
# Only to give the scan stitch its locations; the regions hold each unit in its part of the floorplan.
global_placement -density 0.65 -timing_driven

save_stage 5_global_place
