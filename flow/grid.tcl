source [file dirname [info script]]/load.tcl

# SUPPLY NETS
# The macros' array supply VDDARRAY! is tied to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 stripes over the whole core are the block's supply pins, since TopMetal2 belongs to the chip.
# The spines get no Metal5 stripes until the drop asks for them. Any stripe there, even 1 um wide and over
# a rail of its own net, leaves the rails within some 8 um of it without vias up to TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 20.0
# Each via stack from a rail up to TopMetal1 is two cuts wide. A stack as wide as the stripe closes every
# vertical track of Metal2 and Metal4 under it, and global routing overflowed along the stripes; two cuts
# still carry far more than a rail's share of current.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# MACRO GRID
# The macros' supply pins run upright on Metal4; Metal5 stripes cross them and reach TopMetal1 above.
define_pdn_grid -name sram -macro -cells $::env(SRAM) -grid_over_boundary -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 30.0 -offset 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

save_stage 4_grid
