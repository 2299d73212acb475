source [file dirname [info script]]/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8

# CLOCK OF EACH SCAN FLIP-FLOP
# Followed back from the clock pin through clock gates and buffers to its port.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 20} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
            return [$candidate getInst]
        }
    }
    return NULL
}

set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    dict set clock_of $inst [clock_port [$inst findITerm CLK]]
    lappend flops $inst
}

# SYNCHRONIZER FIRST STAGES
# A flip-flop whose data comes straight from a flip-flop of the other clock, or from a tie cell (a reset
# synchronizer), may be a synchronizer's first stage, so no chain ends on one.
foreach inst $flops {
    set source [driver_of [$inst findITerm D]]
    set first 0
    if {$source ne "NULL"} {
        set master [[$source getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            set first 1
        } elseif {[dict exists $clock_of $source] && [dict get $clock_of $source] ne [dict get $clock_of $inst]} {
            set first 1
        }
    }
    dict set first_stage $inst $first
}

# ORDER BY LOCATION
# Rows of 50 um from the south edge up, read left to right and right to left in turn. The register clock's
# flip-flops, which all sit in the south arm, head the first chain.
proc serpentine {insts} {
    set keyed {}
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set band [expr {int(([$box yMin] + [$box yMax]) / 2 / ($::dbu * 50.0))}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $key $inst]
    }
    lmap item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {lindex $item 2}
}

set clocks [lsort -unique [dict values $clock_of]]
if {[lsearch -exact $clocks ""] >= 0 || [llength $clocks] != 2} {
    error "scan flip-flops on clocks {$clocks}, not on clk_core and clk_reg alone"
}
set register_flops [serpentine [dict keys [dict filter $clock_of value clk_reg]]]
set core_flops [serpentine [dict keys [dict filter $clock_of value clk_core]]]

set total [expr {[llength $register_flops] + [llength $core_flops]}]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {($total * ($chain + 1)) / $chain_count - ($total * $chain) / $chain_count}]
    if {$chain == 0} {
        set length [expr {$length - [llength $register_flops]}]
    }
    lappend chains [lrange $core_flops $start [expr {$start + $length - 1}]]
    incr start $length
}

# Where a chain would end on a first stage, its last flip-flops trade places.
set ordered {}
foreach members $chains {
    set last [expr {[llength $members] - 1}]
    set swap $last
    while {$swap > 0 && [dict get $first_stage [lindex $members $swap]]} {
        incr swap -1
    }
    if {$swap != $last} {
        set tail [lindex $members $last]
        lset members $last [lindex $members $swap]
        lset members $swap $tail
    }
    lappend ordered $members
}
set chains $ordered

# STITCH
proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName].scan_q"]
        $iterm connect $net
    }
    return $net
}

proc new_cell {master name near} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    set box [$near getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    return $inst
}

set report [open $::env(REPORTS)/scan_chains.rpt w]
puts $report [format "%-5s %6s  %-28s %s" chain length first last]
set list [open $::env(RESULTS)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set previous [$block findNet scan_in\[$chain\]]
    if {$chain == 0} {
        foreach inst $register_flops {
            [$inst findITerm SCD] connect $previous
            set previous [output_net $inst]
        }
        # The lockup latch holds the last register-clock bit through the high phase of the shared test clock.
        set last [lindex $register_flops end]
        set lockup [new_cell sg13g2_dllrq_1 scan_lockup $last]
        set tie [new_cell sg13g2_tiehi scan_lockup_tie $last]
        set tie_net [odb::dbNet_create $block scan_lockup_high]
        [$tie findITerm L_HI] connect $tie_net
        [$lockup findITerm RESET_B] connect $tie_net
        [$lockup findITerm GATE_N] connect [[$last findITerm CLK] getNet]
        [$lockup findITerm D] connect $previous
        set previous [odb::dbNet_create $block scan_lockup_q]
        [$lockup findITerm Q] connect $previous
        set members [concat $register_flops $members]
    }
    foreach inst [lrange $members [expr {$chain == 0 ? [llength $register_flops] : 0}] end] {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
    }

    # The scan output was tied low in the RTL; a buffer from the last flip-flop now drives it.
    set out_net [$block findNet scan_out\[$chain\]]
    foreach iterm [$out_net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    set buffer [new_cell sg13g2_buf_2 scan_out_buffer_$chain [lindex $members end]]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net

    puts $report [format "%-5d %6d  %-28s %s" $chain [llength $members] [[lindex $members 0] getName] \
        [[lindex $members end] getName]]
    puts $list "chain $chain scan_in\[$chain\] scan_out\[$chain\]"
    foreach inst $members {
        puts $list "  [$inst getName]"
    }
}
close $report
close $list

source [file dirname [info script]]/regions.tcl
join_regions
global_connect

save_stage 6_scan_stitch
