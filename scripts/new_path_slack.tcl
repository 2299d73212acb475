# INPUTS
foreach name {TIMING_LIBS NETLIST SPEF CORNER MODE_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "NEW PATHS FAIL: $name is not set"
        exit 1
    }
}
foreach file [list {*}$::env(TIMING_LIBS) $::env(NETLIST) $::env(SPEF) $::env(MODE_SDC)] {
    if {![file readable $file]} {
        puts "NEW PATHS FAIL ($::env(CORNER)): cannot read $file"
        exit 1
    }
}

# LIBRARIES AND LAYOUT
foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design dundee_pur
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# NEW PATHS
# Every path that passes a net of the change, worst first for each endpoint, against the worst path of
# the whole design
set new_nets [get_nets rev1_*]
if {![llength $new_nets]} {
    puts "NEW PATHS FAIL ($::env(CORNER)): the netlist has no net of the change"
    exit 1
}
set through [get_pins -of_objects $new_nets]
set failed 0
foreach {side word} {max setup min hold} {
    set paths [find_timing_paths -path_delay $side -through $through -group_path_count 100 -endpoint_path_count 1 \
        -sort_by_slack]
    if {![llength $paths]} {
        puts "NEW PATHS FAIL ($::env(CORNER)): no $word path through the change"
        exit 1
    }
    foreach path $paths {
        set slack [get_property $path slack]
        puts [format "%-5s %8.3f ns  %s -> %s" $word $slack [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
        if {$slack < 0} {
            incr failed
        }
    }
    set worst [get_property [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0] slack]
    puts [format "%-5s worst of the design %8.3f ns" $word $worst]
}
report_checks -path_delay max -through $through -fields {slew capacitance fanout} -digits 3
report_checks -path_delay min -through $through -fields {slew capacitance fanout} -digits 3
if {$failed} {
    puts "NEW PATHS FAIL ($::env(CORNER)): $failed endpoints with negative slack"
    exit 1
}
puts "NEW PATHS PASS ($::env(CORNER))"
