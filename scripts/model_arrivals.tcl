# Arrival of every output after its clock edge, from the flat routed block or through its timing model,
# at the model's smallest load. FLAT_NETLIST and FLAT_SPEF select the flat block; otherwise WRAPPER
# holds one instance of the model.
foreach lib $::env(ARRIVAL_LIBS) {
    read_liberty $lib
}
if {[info exists ::env(FLAT_NETLIST)]} {
    read_verilog $::env(FLAT_NETLIST)
    link_design dundee_pur
} else {
    read_verilog $::env(WRAPPER)
    link_design wrapper
}

# CLOCKS AND TEST CONTROLS
create_clock -name clk_core -period 7.2727 [get_ports clk_core]
create_clock -name clk_reg -period 25.0 [get_ports clk_reg]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_load 0.001 [all_outputs]
# The model carries its clock tree's insertion delay apart from its arcs, and a top adds it back only
# for a propagated clock.
set_propagated_clock [all_clocks]
if {[info exists ::env(FLAT_NETLIST)]} {
    read_spef $::env(FLAT_SPEF)
}

# ARRIVALS
set out [open $::env(ARRIVALS) w]
foreach port [lsort [lmap p [all_outputs] {get_full_name $p}]] {
    set path [lindex [find_timing_paths -to [get_ports $port] -path_delay max -unconstrained] 0]
    if {$path eq ""} {
        puts $out "$port none"
        continue
    }
    set last [lindex [get_property $path points] end]
    puts $out [format "%s %.4f" $port [get_property $last arrival]]
}
close $out
