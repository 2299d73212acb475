# Arrival of every output after its clock edge, at the model's smallest load, and the setup and hold
# slack of every input switching at the edge of each clock that captures it, from the flat routed block
# or through its timing model. FLAT_NETLIST and FLAT_SPEF select the flat block; otherwise WRAPPER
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

# CONSTRAINTS
# The models were written without the input driver and the derates, so both sides leave them out.
set sdc_file [open $::env(SDC)]
set check_sdc [file rootname $::env(ARRIVALS)].sdc
set check_file [open $check_sdc w]
foreach line [split [read $sdc_file] \n] {
    if {![regexp {^(set_driving_cell|set_timing_derate)} $line]} {
        puts $check_file $line
    }
}
close $sdc_file
close $check_file
read_sdc $check_sdc
file delete $check_sdc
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

# INPUT CHECKS
# A top times the model's reset arcs against the clock. The block's own reset budget ignores clock
# latency, which the model counts into those arcs, so that budget is lifted here on both sides.
unset_path_exceptions -setup -from [get_ports {rst_core_n rst_reg_n}]

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set data_inputs [lsort [lmap p [all_inputs] {
    if {[get_full_name $p] in $clock_ports} continue
    get_full_name $p
}]]

set out [open $::env(INPUT_CHECKS) w]
foreach port $clock_ports {
    puts $out "$port none clock"
}
set timed {}
foreach clock [lsort [lmap c [all_clocks] {get_name $c}]] {
    foreach other [all_clocks] {
        unset_input_delay -clock $other [get_ports $data_inputs]
    }
    set_input_delay 0 -clock $clock [get_ports $data_inputs]
    foreach port $data_inputs {
        foreach edge {rise fall} {
            foreach path [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay min_max] {
                set end [get_full_name [get_property $path endpoint]]
                if {![$path is_check]} {
                    error "$port: the path to $end ends at no register check"
                }
                set check [expr {[$path min_max] eq "max" ? "setup" : "hold"}]
                set clock_edge [expr {[[$path target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
                puts $out [format "%s %s %s %s %s %.4f %s" $port $clock $clock_edge $check $edge \
                    [get_property $path slack] $end]
                dict set timed $port 1
            }
        }
    }
}
foreach port $data_inputs {
    if {[dict exists $timed $port]} continue
    set value [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]
    puts $out "$port none [expr {$value in {0 1} ? "constant" : "untimed"}]"
}
close $out
