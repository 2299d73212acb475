source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/routing_layers.tcl

set reports $::env(REPORTS)
set congestion $reports/congestion.rpt

# GLOBAL ROUTE
# Every net is routed alike. Routing by timing kept the worst paths' nets short and spent the last
# tracks of the peak list's rows on them, which overflowed, and the repairs below win that slack back.
file delete $congestion
global_route -critical_nets_percentage 0 -congestion_report_file $congestion -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

repair_timing -setup -setup_margin 0.36
repair_timing -hold -hold_margin 0.1
global_route -start_incremental
detailed_placement
global_route -end_incremental

# ANTENNAS
repair_antennas sg13g2_antennanp
global_connect
check_antennas -report_file $reports/global_route_antennas.rpt
check_placement -verbose

save_stage 9_global_route

estimate_parasitics -global_routing
report_stage global_route

# FLOW CHECK
# The router writes the congestion report only for a route that overflows its layers' capacity, and
# detailed routing starts only from one that doesn't.
if {[file exists $congestion]} {
    set file [open $congestion]
    set overflow [regexp -all {violation type} [read $file]]
    close $file
    error "global routing overflows on $overflow gcell edges, see $congestion"
}
