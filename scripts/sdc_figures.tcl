# INPUTS
foreach name {TIMING_LIBS LEFS NETLIST SPEF MODE_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "SDC FIGURES FAIL: $name is not set"
        exit 1
    }
}
foreach file [list {*}$::env(TIMING_LIBS) {*}$::env(LEFS) $::env(NETLIST) $::env(SPEF) $::env(MODE_SDC)] {
    if {![file readable $file]} {
        puts "SDC FIGURES FAIL: cannot read $file"
        exit 1
    }
}

# LIBRARIES AND LAYOUT
foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design dundee_pur
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# FIGURES
# Worst slack and the slack sum of every path group in both checks, then the slack of each endpoint, so
# that two sets of constraints that time the block alike give the same lines.
foreach {side word} {max setup min hold} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
        set group [get_property [get_property $path endpoint_clock] name]
        puts [format "%s worst %s %.4f" $word $group [get_property $path slack]]
    }
    set endpoints [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $endpoints]} {
        puts "SDC FIGURES FAIL: no $word path"
        exit 1
    }
    set total 0.0
    foreach path $endpoints {
        set slack [get_property $path slack]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
        puts [format "%s endpoint %s %.4f" $word [get_full_name [get_property $path endpoint]] $slack]
    }
    puts [format "%s endpoints %d negative_sum %.4f" $word [llength $endpoints] $total]
}
puts "SDC FIGURES DONE"
