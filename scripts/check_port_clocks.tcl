# TARGETS
set skew_share 0.02           ;# a port register's clock arrival from the mean, as a share of the period
set skew_floor 0.300          ;# or this many ns, whichever is larger
set port_groups {hita_* hitb_* vtx_* res_* reg_*}

if {![info exists ::env(CLOCK_DB)] || ![file readable $::env(CLOCK_DB)]} {
    puts "FAIL no clock-tree database at [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : {CLOCK_DB}}]"
    exit 1
}
set ::env(IN_DB) $::env(CLOCK_DB)

# Only the slow corner is loaded, because with several corners the early and late arrivals come from
# different ones.
unset -nocomplain ::env(FAST_LIBS)
set ::env(CLOCK_TREE_BUILT) 1
set ::clock_tree_built 1
source [file dirname [info script]]/../flow/load.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set failures 0
proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}
proc pass {text} {
    puts "pass $text"
}

set block [ord::get_db_block]

# PORT REGISTERS
# Flip-flops reached from an input port, or reaching an output port, through logic alone. Clock gates,
# latches and macros end a path but are no port registers.
proc is_sequential {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE_N] ne "NULL"
        || [$inst findITerm GATE] ne "NULL"}
}
proc is_register {inst} {
    expr {![[$inst getMaster] isBlock] && [$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}
}
proc registers_after {net} {
    set found {}
    set queue [list $net]
    set seen [dict create $net 1]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_sequential $inst]} {
                if {[is_register $inst] && [[$iterm getMTerm] getName] ne "CLK"} {
                    dict set found $inst 1
                }
                continue
            }
            foreach output [$inst getITerms] {
                set next [$output getNet]
                if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen $next]} {
                    dict set seen $next 1
                    lappend queue $next
                }
            }
        }
    }
    dict keys $found
}
proc registers_before {net} {
    set found {}
    set queue [list $net]
    set seen [dict create $net 1]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_sequential $inst]} {
                if {[is_register $inst]} {
                    dict set found $inst 1
                }
                continue
            }
            foreach input [$inst getITerms] {
                set next [$input getNet]
                if {[$input isInputSignal] && $next ne "NULL" && ![dict exists $seen $next]} {
                    dict set seen $next 1
                    lappend queue $next
                }
            }
        }
    }
    dict keys $found
}

set members {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set group ""
    foreach pattern $port_groups {
        if {[string match $pattern $name]} {
            set group [string trimright $pattern *]
        }
    }
    if {$group eq "" || [$bterm getNet] eq "NULL"} continue
    if {[$bterm getIoType] eq "INPUT"} {
        set registers [registers_after [$bterm getNet]]
    } else {
        set registers [registers_before [$bterm getNet]]
    }
    foreach inst $registers {
        dict set members $group $inst 1
    }
}

# CLOCK ARRIVALS
# Latency of the rising edge at each register's clock pin, midway between the early and the late derate.
set arrivals {}
dict for {group registers} $members {
    foreach inst [dict keys $registers] {
        set pin [get_pins "[$inst getName]/CLK"]
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            fail "[$inst getName] is clocked by [llength $clocks] clocks"
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            fail "[$inst getName] has no clock arrival"
            continue
        }
        set clock [get_name [lindex $clocks 0]]
        dict set arrivals $clock [$inst getName] [expr {($early + $late) / 2.0}]
        dict set group_of $clock [$inst getName] $group
    }
}
if {![dict size $arrivals]} {
    fail "no port registers found"
}

puts [format "%-9s %-6s %6s %9s %9s %9s %9s" clock ports count mean_ns min_ns max_ns bound_ns]
dict for {clock registers} $arrivals {
    set period [get_property [get_clocks $clock] period]
    set bound [expr {max($skew_share * $period, $skew_floor)}]
    set times [dict values $registers]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    foreach group [lsort -unique [dict values [dict get $group_of $clock]]] {
        set part [lmap name [dict keys [dict filter [dict get $group_of $clock] value $group]] {dict get $registers $name}]
        puts [format "%-9s %-6s %6d %9.3f %9.3f %9.3f" $clock $group [llength $part] \
            [expr {[tcl::mathop::+ {*}$part] / [llength $part]}] [tcl::mathfunc::min {*}$part] [tcl::mathfunc::max {*}$part]]
    }
    set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    puts [format "%-9s %-6s %6d %9.3f %9.3f %9.3f %9.3f" $clock all [llength $times] $mean \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $bound]

    if {$mean <= 0.0} {
        fail "$clock has no insertion delay at its port registers, so its tree is missing or ideal"
    }
    set outside 0
    dict for {name time} $registers {
        if {abs($time - $mean) > $bound} {
            if {$outside < 5} {
                puts [format "  %s at %.3f ns, %.3f ns from the mean" $name $time [expr {$time - $mean}]]
            }
            incr outside
        }
    }
    set line [format "%s port registers: insertion delay %.3f ns, spread %.3f ns" $clock $mean $spread]
    if {$outside} {
        fail "$line, $outside registers more than [format %.3f $bound] ns from the mean"
    } else {
        pass $line
    }
}

if {$failures} {
    puts "port clock check: $failures failures"
    exit 1
}
puts "port clock check: pass"
exit 0
