set failures {}
proc fail {text} {
    puts "FAIL $text"
    lappend ::failures $text
}

# INPUTS
foreach name {TIMING_LIBS NETLIST SPEF CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "SCAN ENABLE FAIL: $name is not set"
        exit 1
    }
}
set constraints [expr {[info exists ::env(SCAN_ENABLE_SDC)] ? $::env(SCAN_ENABLE_SDC)
    : {constraints/shift.sdc constraints/scan_enable.sdc}}]
foreach file [list {*}$::env(TIMING_LIBS) $::env(NETLIST) $::env(SPEF) {*}$constraints] {
    if {![file readable $file]} {
        puts "SCAN ENABLE FAIL ($::env(CORNER)): cannot read $file"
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

# CONSTRAINTS
# The SPEF is read before the constraints so that the reference pins are picked on the routed clock
# trees. The output loads that the constraints set after it lie on no path from scan_en.
set ::clock_tree_built 1
foreach sdc $constraints {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# TREE
# Every load that scan_en reaches through combinational arcs, level by level from the port. A level's
# cells are those whose outputs drive its nets.
set port [get_ports scan_en]
set level_nets [dict create 0 [get_nets scan_en]]
set level_cells [dict create 0 {}]
set seen [dict create [get_full_name [get_nets scan_en]] 1]
set sinks [dict create]
set others [dict create]
set level 0
while {[dict exists $level_nets $level]} {
    foreach net [dict get $level_nets $level] {
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set type [get_property $cell ref_name]
            set outputs {}
            set edges [[lindex [$pin vertices] 0] out_edge_iterator]
            while {[$edges has_next]} {
                set edge [$edges next]
                if {[$edge role] eq "combinational"} {
                    lappend outputs [$edge to_pin]
                }
            }
            $edges finish

            if {[llength $outputs]} {
                dict lappend level_cells [expr {$level + 1}] $type
                foreach output [lsort -unique $outputs] {
                    set next [get_nets -quiet -of_objects $output]
                    if {$next eq "" || [dict exists $seen [get_full_name $next]]} continue
                    dict set seen [get_full_name $next] 1
                    dict lappend level_nets [expr {$level + 1}] $next
                }
            } elseif {([string match sg13g2_sdfrbpq_* $type] && [get_name $pin] eq "SCE")
                || [string match sg13g2_slgcp_* $type]} {
                dict set sinks [get_full_name $pin] [list $level $type [get_name $pin]]
            } else {
                dict incr others "$type/[get_name $pin]"
            }
        }
    }
    incr level
}
set deepest [tcl::mathfunc::max {*}[lmap {pin info} $sinks {lindex $info 0}] -1]

set sink_kinds [dict create]
dict for {pin info} $sinks {
    dict incr sink_kinds "[lindex $info 1]/[lindex $info 2]"
}
puts "scan_en reaches [dict size $sinks] pins: [join [lmap {kind count} [lsort -stride 2 $sink_kinds] {list $count $kind}] {, }]"
if {[dict size $others]} {
    puts "other loads: [join [lmap {kind count} [lsort -stride 2 $others] {list $count $kind}] {, }]"
}
if {![dict size $sinks]} {
    fail "scan_en reaches no scan-enable or clock-gate pin"
}

# Every scan-enable pin of the netlist must hang on the tree, except those of the spare flip-flops,
# which stay tied off until a change connects one.
set enable_pins [get_pins -quiet */SCE]
set spares 0
set cut [lmap pin $enable_pins {
    if {[dict exists $sinks [get_full_name $pin]]} continue
    if {[string match spare_* [get_full_name $pin]]} {
        incr spares
        continue
    }
    get_full_name $pin
}]
puts "scan_en reaches [expr {[llength $enable_pins] - [llength $cut] - $spares}] of the\
    [expr {[llength $enable_pins] - $spares}] SCE pins in the netlist, besides $spares of spare flip-flops"
if {[llength $cut]} {
    fail "[llength $cut] SCE pins are not driven from scan_en: [lrange $cut 0 9]"
}

# Each net of the tree must carry the SPEF's parasitics, or the netlist and the SPEF differ.
set bare {}
dict for {level nets} $level_nets {
    foreach net $nets {
        if {[$net wire_capacitance [sta::cmd_scene] max] <= 0.0} {
            lappend bare [get_full_name $net]
        }
    }
}
if {[llength $bare]} {
    fail "[llength $bare] nets of the tree have no parasitics in $::env(SPEF): [lrange $bare 0 9]"
}

# SLACK
foreach {check side} {setup max hold min} {
    set slack_of [dict create]
    foreach path [find_timing_paths -from $port -path_delay $side -group_path_count 1000000 \
        -endpoint_path_count 1] {
        dict set slack_of [get_full_name [$path pin]] [get_property $path slack]
    }
    set timed [dict size $slack_of]
    set missing [lmap pin [dict keys $sinks] {
        if {[dict exists $slack_of $pin]} continue
        set pin
    }]
    set extra [lmap pin [dict keys $slack_of] {
        if {[dict exists $sinks $pin]} continue
        set pin
    }]
    set negative [dict filter $slack_of script {pin slack} {expr {$slack < 0.0}}]

    set worst_pin [lindex [lsort -real -stride 2 -index 1 $slack_of] 0]
    set worst none
    if {$timed} {
        set worst [format %.3f [dict get $slack_of $worst_pin]]
    }
    set worst_of($check) $worst_pin
    puts "[format "%-5s %5d" $check $timed] pins timed, worst slack $worst[expr {$timed ? " ns at $worst_pin" : ""}]"

    if {$timed != [dict size $sinks]} {
        fail "$check: $timed pins timed, but scan_en reaches [dict size $sinks]"
    }
    foreach pin [lrange $missing 0 9] {
        set found [find_timing_paths -from $port -to [get_pins $pin] -path_delay $side -unconstrained]
        fail "$check: $pin is untimed from scan_en ([expr {[llength $found] ? "unconstrained" : "no path"}])"
    }
    if {[llength $extra]} {
        fail "$check: [llength $extra] timed pins lie outside the tree: [lrange $extra 0 9]"
    }
    if {[dict size $negative]} {
        fail "$check: [dict size $negative] pins have negative slack, worst $worst ns at $worst_pin"
    }
}

# WORST PATHS
foreach {check side} {setup max hold min} {
    if {$worst_of($check) eq ""} continue
    report_checks -from $port -to [get_pins $worst_of($check)] -path_delay $side -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3
}

# TREE TABLE
# The slew is the worst at the loads of the level's nets, and the fanout is the largest of its nets.
set cell_count [llength [concat {*}[dict values $level_cells]]]
puts "scan_en tree: $deepest levels of cells to the farthest pin, $cell_count cells"
puts [format "%5s  %5s  %6s  %5s  %9s  %s" level cells fanout sinks "slew (ns)" types]
dict for {level nets} $level_nets {
    set fanout 0
    set slew 0.0
    foreach net $nets {
        set loads [get_pins -of_objects $net -filter "direction == input"]
        set fanout [expr {max($fanout, [llength $loads])}]
        foreach load $loads {
            set slew [expr {max($slew, [get_property $load slew_max])}]
        }
    }
    set ended [llength [lmap {pin info} $sinks {
        if {[lindex $info 0] != $level} continue
        set pin
    }]]
    set types [dict create]
    foreach type [dict get $level_cells $level] {
        dict incr types $type
    }
    set names [expr {$level ? [join [lmap {type count} [lsort -stride 2 $types] {list $count $type}] {, }] : "port"}]
    puts [format "%5d  %5d  %6d  %5d  %9.3f  %s" $level [llength [dict get $level_cells $level]] $fanout \
        $ended $slew $names]
}

if {[llength $failures]} {
    puts "SCAN ENABLE FAIL ($::env(CORNER)): [llength $failures] failures"
    exit 1
}
puts "SCAN ENABLE PASS ($::env(CORNER))"
exit 0
