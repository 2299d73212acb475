source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/reports.tcl

set block [ord::get_db_block]

# REGIONS
# The regions kept each unit in its part of the floorplan through placement. The placer keeps a region
# closed to cells of none, so the tree, the repairs and the tie cells that they split would find no room,
# and the regions end here. The cells stay where placement put them.
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# CLOCK TREES
# Leaves drive at most 8 pins, the kit's fanout limit, which binds clock nets too. The macros stay on the
# tree, which clocks them some 0.45 ns ahead of the bank registers. That early edge helps the read path and
# hold at the macro inputs alike, and costs only the macro input setup, which has over 2 ns to spare.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8
detailed_placement

# TIMING BEHIND THE TREE
# Read again, the SDC counts the port budgets from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# REPAIR
# Setup keeps 0.36 ns, 5% of the core period, in hand on every path, so that the kit update's 10% more wire
# capacitance can be closed by ECO. Hold keeps 0.1 ns, which the macros' inputs need to stay met after
# routing. Both are repaired in one call, because shift mode pads the clock crossings for hold, and in
# functional mode these paths have a bound of one core period.
repair_timing -setup_margin 0.36 -hold_margin 0.1
detailed_placement
check_placement -verbose
global_connect

save_stage 8_cts

estimate_parasitics -placement
report_stage cts
