# INPUTS
foreach name {TIMING_LIBS NETLIST SPEF MODE_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "GRADE BUDGET FAIL: $name is not set"
        exit 1
    }
}
set mode [file rootname [file tail $::env(MODE_SDC)]]
foreach file [list {*}$::env(TIMING_LIBS) $::env(NETLIST) $::env(SPEF) $::env(MODE_SDC)] {
    if {![file readable $file]} {
        puts "GRADE BUDGET FAIL ($mode): cannot read $file"
        exit 1
    }
}

proc fail {message} {
    puts "GRADE BUDGET FAIL ($::mode): $message"
    exit 1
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

# PARASITICS
# The layout leaves the outputs of unused spare cells and macro ports open, so only a driver with a
# load and no parasitics means the SPEF does not belong to the netlist.
sta::with_output_to_variable annotation [list report_parasitic_annotation -report_unannotated]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "no parasitic annotation report"
}
if {$partial} {
    fail "$partial drivers are partly unannotated"
}
set loaded 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
        set driver [get_ports -quiet $name]
    }
    if {![llength $driver]} {
        fail "unparsed line in the annotation report: $line"
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr loaded
    }
}
if {$loaded} {
    fail "$loaded drivers with a load have no parasitics"
}

# PATH CLASSES
# Each class is a list of path queries. An endpoint's slack in a class is its worst path among that
# class's queries.
proc named {class what objects} {
    if {![llength $objects]} {
        fail "$class: no $what found"
    }
    return $objects
}

proc drop {objects pattern} {
    lmap object $objects {
        if {[string match $pattern [get_full_name $object]]} continue
        set object
    }
}

set macros [named "macro read" macros [get_cells -quiet -filter "ref_name == RM_IHPSG13_2P_256x32_c2_bm_bist" *]]
set macro_outputs [named "macro read" "macro outputs" [get_pins -of_objects $macros -filter "direction == output"]]
set macro_inputs [named bank "macro inputs" [get_pins -quiet -of_objects $macros -filter "direction == input"]]
set macro_inputs [drop [drop $macro_inputs */A_CLK] */B_CLK]

set classes [dict create]
dict set classes "peak-list merge" [list [list -to [named "peak-list merge" "peak list D pins" \
    [get_pins -quiet {u_peaklist.*/D}]]]]
dict set classes "matcher" [list [list -to [named matcher "matcher D and gate pins" \
    [drop [get_pins -quiet {u_matcher.*/D u_matcher.*/GATE}] u_matcher.edge_vtx_*]]]]
dict set classes "bank read-modify-write" [list [list -to [named bank "bank D pins" \
    [concat [drop [get_pins -quiet {u_bank*/D}] u_bank*.u_copy*.read_data*] $macro_inputs]]]]
dict set classes "macro read" [list [list -through $macro_outputs]]
dict set classes "vertex port" [list \
    [list -to [named "vertex port" "vertex edge registers" [get_pins -quiet {u_matcher.edge_vtx_*/D}]]] \
    [list -to [named "vertex port" vtx_ready [get_ports -quiet vtx_ready]]]]
dict set classes "hit inputs" [list [list -from [named "hit inputs" "hit ports" [get_ports -quiet {hita_* hitb_*}]]]]
dict set classes "result outputs" [list [list -to [named "result outputs" "result ports" \
    [get_ports -quiet {res_valid res_data*}]]]]
dict set classes "register port" [list \
    [list -from [named "register port" "register inputs" [get_ports -quiet {reg_req reg_wr reg_addr* reg_wdata*}]]] \
    [list -to [named "register port" "register outputs" [get_ports -quiet {reg_ack reg_rdata*}]]]]
set core_clock [named "clock crossings" clk_core [get_clocks -quiet clk_core]]
set reg_clock [named "clock crossings" clk_reg [get_clocks -quiet clk_reg]]
dict set classes "clock crossings" [list [list -from $reg_clock -to $core_clock] \
    [list -from $core_clock -to $reg_clock]]
dict set classes "resets" [list [list -from [named resets "reset ports" [get_ports -quiet {rst_core_n rst_reg_n}]]]]

# SETUP SLACK BY ENDPOINT
# Path ends die with the next search, so each query is read out at once.
proc endpoint_slacks {class queries} {
    set found [dict create]
    foreach query $queries {
        foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 {*}$query] {
            set endpoint [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            if {![dict exists $found $endpoint] || $slack < [lindex [dict get $found $endpoint] 0]} {
                dict set found $endpoint [list $slack [get_full_name [get_property $path startpoint]]]
            }
        }
    }
    if {![dict size $found]} {
        fail "$class: no timed endpoint"
    }
    return $found
}

set slacks [dict create]
dict for {class queries} $classes {
    dict set slacks $class [endpoint_slacks $class $queries]
}

# An endpoint whose worst path lies outside its classes is counted as everything else as well.
set others [dict create]
dict for {endpoint worst} [endpoint_slacks "everything else" {{}}] {
    set best_class ""
    dict for {class found} $slacks {
        if {[dict exists $found $endpoint]} {
            set slack [lindex [dict get $found $endpoint] 0]
            if {$best_class eq "" || $slack < $best_class} {
                set best_class $slack
            }
        }
    }
    if {$best_class eq "" || [lindex $worst 0] < $best_class - 0.0005} {
        dict set others $endpoint $worst
    }
}
if {![dict size $others]} {
    fail "everything else: no timed endpoint"
}
dict set slacks "everything else" $others

# REPORT
puts [format "Setup slack by path class, mode %s, clk_core %.4f ns, clk_reg %.4f ns" $mode \
    [get_property $core_clock period] [get_property $reg_clock period]]
puts [format "%-22s %9s %9s %6s %6s  %s" class "worst ns" endpoints "<0.7" "<0" "worst endpoint (from)"]
dict for {class found} $slacks {
    set worst ""
    set near 0
    set negative 0
    dict for {endpoint value} $found {
        lassign $value slack start
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $endpoint $start]
        }
        if {$slack < 0.7} {
            incr near
        }
        if {$slack < 0} {
            incr negative
        }
    }
    lassign $worst slack endpoint start
    puts [format "%-22s %9.3f %9d %6d %6d  %s (%s)" $class $slack [dict size $found] $near $negative $endpoint $start]
}

# MACRO READ
# What the worst read path of each macro leaves for wire and clock skew: the period less uncertainty,
# the derated clock to output and the capture flip-flop's setup.
set period [get_property $core_clock period]
puts ""
puts [format "%-20s %-42s %7s %7s %8s %7s %7s %7s" macro capture "clk-q" setup "wire+skew" wire skew slack]
foreach macro $macros {
    set outputs [get_pins -of_objects $macro -filter "direction == output"]
    sta::with_output_to_variable text [list report_checks -path_delay max -through $outputs \
        -format full_clock_expanded -digits 4]
    set values [dict create crpr 0]
    set section data
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\(} $line -> delay time pin]} {
            if {$section eq "data"} {
                if {[string match */A_CLK $pin]} {
                    dict set values launch $time
                } elseif {[string match */A_DOUT* $pin]} {
                    dict set values clock_to_output $delay
                    dict set values output_time $time
                }
                dict set values capture $pin
                dict set values data_time $time
            } elseif {[string match */CLK $pin]} {
                dict set values capture_clock $time
            }
        } elseif {[string match "*data arrival time*" $line]} {
            set section clock
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+library setup time} $line -> delay]} {
            dict set values setup [expr {-$delay}]
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock uncertainty} $line -> delay]} {
            dict set values uncertainty [expr {-$delay}]
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> delay]} {
            dict set values crpr $delay
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack } $line -> slack]} {
            dict set values slack $slack
        }
    }
    foreach key {launch clock_to_output output_time capture_clock setup uncertainty slack} {
        if {![dict exists $values $key]} {
            fail "macro read of [get_full_name $macro]: no $key in the path report"
        }
    }
    dict with values {
        set left [expr {$period - $uncertainty - $clock_to_output - $setup}]
        set wire [expr {$data_time - $output_time}]
        set skew [expr {$capture_clock - $period + $crpr - $launch}]
    }
    puts [format "%-20s %-42s %7.3f %7.3f %8.3f %7.3f %7.3f %7.3f" [get_full_name $macro] \
        [dict get $values capture] [dict get $values clock_to_output] [dict get $values setup] $left $wire $skew \
        [dict get $values slack]]
}
puts "GRADE BUDGET DONE ($mode)"
