source [file dirname [info script]]/load.tcl

set reports $::env(REPORTS)

# DETAILED ROUTE
# The router cures antenna violations at its end, with bridges on a higher layer.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $reports/route_antennas.rpt]

save_stage 10_route

set file [open $reports/route_drc.rpt]
set violations [regexp -all {violation type} [read $file]]
close $file
set file [open $reports/route_summary.txt w]
puts $file "stage route drc $violations antennas $antennas"
close $file
