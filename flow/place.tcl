source [file dirname [info script]]/load.tcl

# PLACEMENT AFTER THE STITCH
# The stitch moved no cell but added the lockup latch and the output buffers, and the chains pull on the
# flip-flops; an incremental pass keeps the first placement and regions. It sees the router's layer
# capacity, so that it spreads cells where the wires will crowd.
source [file dirname [info script]]/routing_layers.tcl
global_placement -incremental -density 0.65
source [file dirname [info script]]/spares.tcl

# PORT BUFFERS
# Sign-off wants a buffer at every port that switches. Inputs under case analysis (scan_en, test_mode) get
# none here; repair_design buffers their nets below.
source [file dirname [info script]]/regions.tcl
buffer_ports -inputs -outputs
join_regions

# ELECTRICAL AND TIMING REPAIR
# Nets under case analysis (scan_en, test_mode) are buffered too, so that scan_en gets its tree.
estimate_parasitics -placement
repair_design -case_ports
join_regions
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin 0.36
join_regions
detailed_placement
source [file dirname [info script]]/spare_reach.tcl
if {$added_groups} {
    join_regions
    detailed_placement
}
check_placement -verbose
global_connect

save_stage 7_place
write_verilog $::env(RESULTS)/7_place.v

# REPORTS
# Timing at the slow corner in functional mode, with derates and uncertainty, and ideal clocks.
estimate_parasitics -placement
set reports $::env(REPORTS)
check_setup -verbose > $reports/place_check_setup.rpt
report_worst_slack -max > $reports/place_slack.rpt
report_tns >> $reports/place_slack.rpt
report_worst_slack -min >> $reports/place_slack.rpt
report_checks -path_delay max -group_path_count 20 -format end > $reports/place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
    > $reports/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# Paths that the timing plan names: macro reads and writes, ports, and every end within the 5% margin
# that the kit update needs
set macros [get_cells -filter "ref_name == $::env(SRAM)"]
set named $reports/place_named_paths.rpt
report_checks -path_delay max -through [get_pins -of_objects $macros -filter "direction == output"] \
    -format end -group_path_count 5 > $named
report_checks -path_delay max -to [get_pins -of_objects $macros -filter "direction == input"] \
    -format end -group_path_count 5 >> $named
report_checks -path_delay max -from [all_inputs] -format end -group_path_count 5 >> $named
report_checks -path_delay max -to [all_outputs] -format end -group_path_count 5 >> $named
report_checks -path_delay max -slack_max 0.36 -group_path_count 1000 -format end > $reports/place_margin.rpt

# Utilization of each region by the cells that it holds
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $reports/place_regions.rpt w]
puts $report [format "%-8s %12s %12s %6s" region cells_um2 room_um2 fill]
foreach region [$block getRegions] {
    set room 0.0
    foreach box [$region getBoundaries] {
        set room [expr {$room + [$box getDX] * double([$box getDY]) / $dbu / $dbu}]
    }
    set area 0.0
    foreach inst [$region getRegionInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
    puts $report [format "%-8s %12.0f %12.0f %5.1f%%" [$region getName] $area $room [expr {100 * $area / $room}]]
}
close $report

# FLOW CHECKS
# The placed design fails here on an unconstrained endpoint, an open supply pin or a misplaced macro.
check_setup -unconstrained_endpoints > $reports/place_unconstrained.rpt
set file [open $reports/place_unconstrained.rpt]
set unconstrained [string trim [read $file]]
close $file
if {$unconstrained ne ""} {
    error "unconstrained endpoints, see $reports/place_unconstrained.rpt"
}

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    error "$open_supplies supply pins are open"
}

set core [$block getCoreArea]
set macros [lsearch -all -inline -exact -not [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}}] ""]
foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] is not fixed inside the core"
    }
    foreach other $macros {
        set next [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
                && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            error "macros [$inst getName] and [$other getName] overlap"
        }
    }
}
