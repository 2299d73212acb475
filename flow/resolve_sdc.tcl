# LIBRARIES AND DESIGN
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(FINAL)/$::env(TOP).def

# The reference pins are found on the slow corner's extracted clock tree, as sign-off finds them, so that
# the written pins are those that the block was signed off with.
if {[info exists ::env(MODE_SPEF)]} {
    read_spef $::env(MODE_SPEF)
}

# CONSTRAINTS
# The project's constraints find their reference pins through the sign-off command's helper. The
# hand-off copy is written out with those pins named, so that a chip can read it without the helper.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEW_SDC)
