set chain_count 8

if {[llength $argv] ni {2 3}} {
    puts stderr "usage: tclsh scan_chains.tcl NETLIST PLUSARGS_FILE"
    exit 2
}
lassign $argv netlist plusargs_file used_spares_file

# Spare flip-flops that a change has used, from the change's list of used spares
set used_flops {}
if {$used_spares_file ne ""} {
    set handle [open $used_spares_file]
    gets $handle
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] name master
        if {[string match sg13g2_sdf* $master]} {
            dict set used_flops $name 1
        }
    }
    close $handle
}
set handle [open $netlist]
set text [read $handle]
close $handle

# INSTANCES
# Escaped names end at a space, so a statement's cell, name and pins are split by pattern.
set body_start [string first "module dundee_pur " $text]
if {$body_start < 0} {
    puts "FAIL $netlist holds no module dundee_pur"
    exit 1
}
set body_end [string first "endmodule" $text $body_start]
set cell_count 0
foreach statement [split [string range $text $body_start $body_end] ";"] {
    if {![regexp {^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$} $statement -> master name pins]} continue
    incr cell_count
    dict set master_of $name $master
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+|[^\s()]+)\s*\)} $pins] {
        dict set pin_net $name $pin $net
        dict lappend loads_of $net [list $name $pin]
    }
}
if {$cell_count == 0} {
    puts "FAIL no cells found in $netlist"
    exit 1
}

proc is_scan_flop {name} {
    dict exists $::pin_net $name SCD
}
proc is_lockup {name} {
    string match sg13g2_dllrq* [dict get $::master_of $name]
}

# Loads of a net, looking through buffers, delay cells and inverters that repair may add.
proc chain_loads {net} {
    set found {}
    if {![dict exists $::loads_of $net]} {
        return {}
    }
    foreach load [dict get $::loads_of $net] {
        lassign $load name pin
        set master [dict get $::master_of $name]
        if {$pin eq "SCD" || ($pin eq "D" && [is_lockup $name])} {
            lappend found $name
        } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
            foreach output {X Y} {
                if {[dict exists $::pin_net $name $output]} {
                    lappend found {*}[chain_loads [dict get $::pin_net $name $output]]
                }
            }
        }
    }
    return $found
}
proc ports_behind {net} {
    set found {}
    if {[string match scan_out* $net]} {
        lappend found $net
    }
    if {![dict exists $::loads_of $net]} {
        return $found
    }
    foreach load [dict get $::loads_of $net] {
        lassign $load name pin
        if {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate|inv)} [dict get $::master_of $name]]} {
            foreach output {X Y} {
                if {[dict exists $::pin_net $name $output]} {
                    lappend found {*}[ports_behind [dict get $::pin_net $name $output]]
                }
            }
        }
    }
    return $found
}

# CHAINS
set failures 0
set chained {}
set plusargs {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net "scan_in\[$chain\]"
    set length 0
    set latches 0
    set first ""
    set last ""
    while 1 {
        set next [chain_loads $net]
        if {[llength $next] == 0} break
        if {[llength $next] > 1} {
            puts "FAIL chain $chain forks after $length flip-flops into {$next}"
            incr failures
            break
        }
        set name [lindex $next 0]
        if {[dict exists $chained $name]} {
            puts "FAIL chain $chain meets $name a second time"
            incr failures
            break
        }
        dict set chained $name $chain
        if {[is_lockup $name]} {
            incr latches
        } else {
            incr length
            if {$first eq ""} {
                set first $name
            }
            set last $name
        }
        set net [dict get $pin_net $name Q]
    }
    set ends [ports_behind $net]
    if {$ends ne [list "scan_out\[$chain\]"]} {
        puts "FAIL chain $chain from scan_in\[$chain\] ends at {$ends}, not scan_out\[$chain\]"
        incr failures
    }
    puts [format "chain %d  %4d flip-flops  %d latches  %s ... %s" $chain $length $latches \
        [string trimleft $first \\] [string trimleft $last \\]]
    lappend plusargs "+chain_length$chain=$length"
}

# Spare flip-flops stay off the chains, those that a change uses too, as the plan of the chains says.
set unchained 0
set spares 0
set used_spares 0
dict for {name master} $master_of {
    if {[string match {spare_*} [string trimleft $name \\]]} {
        if {[is_scan_flop $name]} {
            incr spares
            if {[dict exists $used_flops [string trimleft $name \\]]} {
                incr used_spares
                if {[dict exists $chained $name]} {
                    puts "FAIL used spare [string trimleft $name \\] is on a chain"
                    incr failures
                }
            }
        }
        continue
    }
    if {[is_scan_flop $name] && ![dict exists $chained $name]} {
        if {$unchained < 5} {
            puts "FAIL [string trimleft $name \\] is on no chain"
        }
        incr unchained
    }
}
if {$unchained} {
    puts "FAIL $unchained scan flip-flops are on no chain"
    incr failures
}

set handle [open $plusargs_file w]
puts $handle [join $plusargs \n]
close $handle
if {$failures} {
    exit 1
}
if {$used_spares != [dict size $used_flops]} {
    puts "FAIL [dict size $used_flops] used spare flip-flops listed, $used_spares found"
    exit 1
}
puts "[dict size $chained] cells on $chain_count chains from $netlist, $spares spare flip-flops off them,\
    $used_spares of them used by a change"
