# TARGETS
set region_fill_limit 0.60      ;# cell area over region area, before the clock tree
set halo 20.0                   ;# keep-out around each macro stack, um
set channel 80.0                ;# gap between a bank's macros, um
set chain_count 8
set chain_spread 0.10           ;# longest chain over shortest, less one
set top_signal_layer Metal5
set track_pitch_x 0.48
set track_pitch_y 0.42

set failures 0
proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}
proc pass {text} {
    puts "pass $text"
}

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    expr {$value / double($::dbu)}
}
set die [$block getDieArea]
set core [$block getCoreArea]

# MACRO STACKS
# Copy 0 sits in R0 above, copy 1 in MX below, both with their pins on the channel between them, and the
# stack fills its corner of the core.
set stacks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {u_bank([0-3])\..*u_copy([01])\.} [$inst getName] -> bank copy]} {
        fail "macro [$inst getName] belongs to no bank copy"
        continue
    }
    dict set stacks $bank $copy $inst
}
foreach bank {0 1 2 3} {
    if {![dict exists $stacks $bank 0] || ![dict exists $stacks $bank 1]} {
        fail "bank $bank lacks a macro"
        continue
    }
    set upper [dict get $stacks $bank 0]
    set lower [dict get $stacks $bank 1]
    foreach inst [list $upper $lower] orient {R0 MX} {
        if {[$inst getOrient] ne $orient} {
            fail "[$inst getName] is placed [$inst getOrient], not $orient"
        }
        if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
            fail "[$inst getName] is not fixed"
        }
    }
    set upper_box [$upper getBBox]
    set lower_box [$lower getBBox]
    set gap [um [expr {[$upper_box yMin] - [$lower_box yMax]}]]
    if {abs($gap - $channel) > 0.5} {
        fail "bank $bank channel is [format %.2f $gap] um, not $channel"
    }
    foreach inst [list $upper $lower] edge [list [$upper_box yMin] [$lower_box yMax]] {
        set sum 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set box [$iterm getBBox]
            set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
        if {$count && abs([um [expr {$sum / $count - $edge}]]) > 1.0} {
            fail "[$inst getName] has its pins away from the channel"
        }
    }
    set west [expr {$bank % 2 == 0}]
    set north [expr {$bank < 2}]
    set x_gap [expr {$west ? [$lower_box xMin] - [$core xMin] : [$core xMax] - [$lower_box xMax]}]
    set y_gap [expr {$north ? [$core yMax] - [$upper_box yMax] : [$lower_box yMin] - [$core yMin]}]
    if {[um $x_gap] > 1.0 || [um $y_gap] > 1.0 || $x_gap < 0 || $y_gap < 0} {
        fail "bank $bank stack is not in its corner of the core"
    }
    dict set stack_box $bank [list [$lower_box xMin] [expr {min([$lower_box yMin], [$upper_box yMin])}] \
        [$lower_box xMax] [expr {max([$lower_box yMax], [$upper_box yMax])}] [$lower_box yMax] [$upper_box yMin]]
}
if {$failures == 0} {
    pass "four corner stacks, R0 over MX, pins on an $channel um channel"
}

# SPINES
set margin [expr {round($halo * $dbu)}]
lassign [dict get $stack_box 0] - north_y0
lassign [dict get $stack_box 2] - - west_x1 south_y1
lassign [dict get $stack_box 1] east_x0
set spine_x0 [expr {$west_x1 + $margin}]
set spine_x1 [expr {$east_x0 - $margin}]
set spine_y0 [expr {$south_y1 + $margin}]
set spine_y1 [expr {$north_y0 - $margin}]

# HALOS
# No cell lies on a macro or in the band around its stack, but for the mouth of the bank's channel.
set keepouts {}
foreach bank {0 1 2 3} {
    lassign [dict get $stack_box $bank] x0 y0 x1 y1 channel_y0 channel_y1
    set west [expr {$bank % 2 == 0}]
    set north [expr {$bank < 2}]
    set band_x0 [expr {$west ? $x1 : $x0 - $margin}]
    set band_x1 [expr {$west ? $x1 + $margin : $x0}]
    lappend keepouts [list "bank $bank macros" $x0 $y0 $x1 $channel_y0] [list "bank $bank macros" $x0 $channel_y1 $x1 $y1]
    lappend keepouts [list "bank $bank halo" $band_x0 $y0 $band_x1 $channel_y0] \
        [list "bank $bank halo" $band_x0 $channel_y1 $band_x1 $y1]
    set band_x0 [expr {$west ? $x0 : $x0 - $margin}]
    set band_x1 [expr {$west ? $x1 + $margin : $x1}]
    if {$north} {
        lappend keepouts [list "bank $bank halo" $band_x0 [expr {$y0 - $margin}] $band_x1 $y0]
    } else {
        lappend keepouts [list "bank $bank halo" $band_x0 $y1 $band_x1 [expr {$y1 + $margin}]]
    }
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout label x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            if {$intruders < 5} {
                fail "[$inst getName] lies in the $label"
            }
            incr intruders
        }
    }
}
if {$intruders} {
    fail "$intruders cells in keep-outs"
} else {
    pass "no cell on a macro or in a $halo um halo"
}

# REGION FILL
# Cell area whose centre lies in a region, over the region's area. The limit holds before the clock tree,
# so a routed layout (ROUTED set) is not judged here.
set regions [$block getRegions]
if {[info exists ::env(ROUTED)]} {
    puts "note region fill is not judged on a routed layout"
    set regions {}
} elseif {![llength $regions]} {
    fail "the DEF has no regions"
}
foreach region $regions {
    dict set fill $region 0.0
    set room 0.0
    foreach box [$region getBoundaries] {
        set room [expr {$room + [um [$box getDX]] * [um [$box getDY]]}]
    }
    dict set area $region $room
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach region $regions {
        foreach boundary [$region getBoundaries] {
            if {$x >= [$boundary xMin] && $x < [$boundary xMax] && $y >= [$boundary yMin] && $y < [$boundary yMax]} {
                dict set fill $region [expr {[dict get $fill $region] + [um [$master getWidth]] * [um [$master getHeight]]}]
                break
            }
        }
    }
}
foreach region $regions {
    set share [expr {[dict get $fill $region] / [dict get $area $region]}]
    set line [format "region %-8s %5.1f%% of %.0f um2" [$region getName] [expr {100 * $share}] [dict get $area $region]]
    if {$share > $region_fill_limit} {
        fail "$line, over [expr {round(100 * $region_fill_limit)}]%"
    } else {
        pass $line
    }
}

# PIN SIDES
# Arm A west and arm B east within the horizontal spine; vertices north and all others south within the
# vertical spine; no pin above the top signal layer.
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set misplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match VDD* $name] || [string match VSS* $name]} continue
    set side south
    if {[string match hita_* $name]} {
        set side west
    } elseif {[string match hitb_* $name]} {
        set side east
    } elseif {[string match vtx_* $name]} {
        set side north
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set found ""
            if {[$box xMin] <= [$die xMin]} {
                set found west
            } elseif {[$box xMax] >= [$die xMax]} {
                set found east
            } elseif {[$box yMin] <= [$die yMin]} {
                set found south
            } elseif {[$box yMax] >= [$die yMax]} {
                set found north
            }
            set inside [expr {$side in {west east} ? $y >= $spine_y0 && $y <= $spine_y1 : $x >= $spine_x0 && $x <= $spine_x1}]
            if {$found ne $side || !$inside} {
                fail "pin $name lies on the $found edge at ([um $x], [um $y]), not on the $side edge within its spine"
                incr misplaced
            }
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                fail "pin $name is on [[$box getTechLayer] getName], above $top_signal_layer"
                incr misplaced
            }
        }
    }
}
if {!$misplaced} {
    pass "every pin on its edge within its spine"
}

# ROUTING LAYERS AND TRACKS
lassign [split $::env(SIGNAL_LAYERS) -] low high
if {[[$tech findLayer $high] getRoutingLevel] > $top_level} {
    fail "the flow routes signals up to $high, above $top_signal_layer"
} else {
    pass "signal layers $::env(SIGNAL_LAYERS)"
}
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set grid [$block findTrackGrid [$tech findLayer $name]]
    if {$grid eq "NULL"} {
        fail "no tracks on $name"
        continue
    }
    foreach {axis patterns pitch} [list x [$grid getNumGridPatternsX] $track_pitch_x y [$grid getNumGridPatternsY] $track_pitch_y] {
        set found {}
        for {set index 0} {$index < $patterns} {incr index} {
            if {$axis eq "x"} {
                lappend found [um [lindex [$grid getGridPatternX $index] 2]]
            } else {
                lappend found [um [lindex [$grid getGridPatternY $index] 2]]
            }
        }
        if {[llength $found] != 1 || abs([lindex $found 0] - $pitch) > 0.001} {
            fail "$name tracks step {$found} in $axis, not $pitch"
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} {
                fail "supply net [$net getName] uses TopMetal2, which belongs to the chip"
                break
            }
        }
    }
}

# SCAN CHAINS
# Each chain is followed from its scan input through buffers, scan data pins and the lockup latch to its
# scan output.
# Buffers and inverters that repair puts on a net are looked through; inversions are counted.
proc is_buffer {inst} {
    regexp {^sg13g2_(buf|dlygate4sd[0-9])_[0-9]+$} [[$inst getMaster] getName]
}
proc is_inverter {inst} {
    string match {sg13g2_inv_*} [[$inst getMaster] getName]
}
proc through_output {inst} {
    set pin [$inst findITerm X]
    if {$pin eq "NULL"} {
        set pin [$inst findITerm Y]
    }
    $pin getNet
}
proc loads_through_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst] || [is_inverter $inst]} {
            set out [through_output $inst]
            if {$out ne "NULL"} {
                lappend found {*}[loads_through_buffers $out]
            }
        } else {
            lappend found $iterm
        }
    }
    return $found
}
proc ports_through_buffers {net} {
    set found [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ([is_buffer $inst] || [is_inverter $inst])} {
            set out [through_output $inst]
            if {$out ne "NULL"} {
                lappend found {*}[ports_through_buffers $out]
            }
        }
    }
    return $found
}
# Returns {port NAME inversions}, {inst INSTANCE inversions} or {none {} inversions}.
proc driver_through_buffers {net} {
    set inversions 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $inversions]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [list none "" $inversions]
        }
        if {[is_inverter $driver]} {
            incr inversions
        } elseif {![is_buffer $driver]} {
            return [list inst $driver $inversions]
        }
        set net [[$driver findITerm A] getNet]
    }
    return [list none "" $inversions]
}
proc clock_of {inst} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} {
        set pin [$inst findITerm GATE_N]
    }
    for {set depth 0} {$depth < 30} {incr depth} {
        lassign [driver_through_buffers [$pin getNet]] kind source
        if {$kind ne "inst"} {
            return $source
        }
        set pin [$source findITerm CLK]
        if {$pin eq "NULL"} {
            set pin [$source findITerm A]
        }
        if {$pin eq "NULL"} {
            return ""
        }
    }
    return ""
}

# SPARE CELLS
# A spare that a change has used keeps exactly the connections that USED_SPARES lists for it. Every other
# spare keeps its inputs on tie cells: a flip-flop's data, scan and clock inputs on a tie-low cell, so that
# it stays out of the chains and the clock tree.
set used_spares {}
if {[info exists ::env(USED_SPARES)]} {
    set handle [open $::env(USED_SPARES)]
    if {[gets $handle] ne "instance,master,pins"} {
        fail "$::env(USED_SPARES) does not begin with the header instance,master,pins"
    }
    while {[gets $handle line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 3} {
            fail "unreadable line in $::env(USED_SPARES): $line"
            continue
        }
        lassign $fields name master pins
        dict set used_spares $name [list $master $pins]
    }
    close $handle
}
proc tie_driver {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[[$iterm getInst] getMaster] getName]
        }
    }
    return ""
}
set scan_flops {}
set spare_cells 0
set spare_flops 0
set loose_spares 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set is_flop [expr {[$inst findITerm SCD] ne "NULL"}]
    if {![string match spare_* $name]} {
        if {$is_flop} {
            dict set scan_flops $inst 0
        }
        continue
    }
    if {[string match spare_*_tie_* $name] || [string match spare_*_flop_tie_* $name]} continue
    incr spare_cells
    incr spare_flops $is_flop
    if {[dict exists $used_spares $name]} {
        lassign [dict get $used_spares $name] master pins
        set listed {}
        foreach entry [split $pins " "] {
            lassign [split $entry =] pin net
            dict set listed $pin $net
        }
        foreach iterm [$inst getITerms] {
            if {!([$iterm isInputSignal] || [$iterm isOutputSignal])} continue
            set pin [[$iterm getMTerm] getName]
            set net [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
            if {![dict exists $listed $pin] || [dict get $listed $pin] ne $net} {
                fail "used spare $name has $pin on [expr {$net eq "" ? "no net" : $net}], not as listed"
                incr loose_spares
            }
        }
        if {[[$inst getMaster] getName] ne $master} {
            fail "used spare $name is a [[$inst getMaster] getName], listed as $master"
            incr loose_spares
        }
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        set driver [tie_driver [$iterm getNet]]
        set wanted [expr {$is_flop && $pin ne "RESET_B" ? "sg13g2_tielo" : "sg13g2_tie*"}]
        if {![string match $wanted $driver]} {
            fail "spare $name takes $pin from [expr {$driver eq "" ? "no tie cell" : $driver}]"
            incr loose_spares
        }
    }
}
dict for {name entry} $used_spares {
    if {[$block findInst $name] eq "NULL"} {
        fail "listed spare $name is not in the layout"
        incr loose_spares
    }
}
if {$spare_cells && !$loose_spares} {
    pass "$spare_cells spare cells, $spare_flops of them flip-flops: [dict size $used_spares] used as listed,\
        the rest tied off, out of the chains and the clock tree"
}
# SPARE GROUPS
# The spare gates are 1% to 2% of the logic cells (buffers, ties and physical cells aside), and every
# register lies within about 100 um of a group's centre.
set spare_share_limits {0.01 0.02}
set spare_reach_limit 105.0
set logic_cells 0
set group_sums {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    if {[regexp {^spare_(\d+)_} $name -> group]} {
        if {![string match spare_*_tie_* $name]} {
            lassign [expr {[dict exists $group_sums $group] ? [dict get $group_sums $group] : {0 0 0}}] sx sy count
            dict set group_sums $group [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
        }
        continue
    }
    if {[[$inst getMaster] isBlock]
            || [regexp {^sg13g2_(fill|decap|antenna|tie|buf|clkbuf|dlygate)} $master]} continue
    incr logic_cells
}
if {!$logic_cells || ![dict size $group_sums]} {
    fail "found $logic_cells logic cells and [dict size $group_sums] spare groups"
} else {
    set share [expr {double($spare_cells) / $logic_cells}]
    lassign $spare_share_limits low high
    set line "$spare_cells spare cells in [dict size $group_sums] groups, [format %.2f [expr {100 * $share}]]% of $logic_cells logic cells"
    if {$share < $low || $share > $high} {
        fail "$line, not within [expr {100 * $low}]% to [expr {100 * $high}]%"
    } else {
        pass $line
    }
    set centres [lmap {group sums} $group_sums {
        lassign $sums sx sy count
        list [expr {$sx / double($count)}] [expr {$sy / double($count)}]
    }]
    set farthest 0.0
    set farthest_name ""
    foreach inst [dict keys $scan_flops] {
        lassign [$inst getLocation] x y
        set least inf
        foreach centre $centres {
            lassign $centre cx cy
            set least [expr {min($least, hypot($x - $cx, $y - $cy))}]
        }
        if {$least > $farthest} {
            set farthest $least
            set farthest_name [$inst getName]
        }
    }
    set farthest [expr {$farthest / $dbu}]
    if {$farthest > $spare_reach_limit} {
        fail "register $farthest_name lies [format %.1f $farthest] um from the nearest spare group, over $spare_reach_limit um"
    } else {
        pass "every register within [format %.1f $farthest] um of a spare group ($farthest_name the farthest)"
    }
}

set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [$block findNet "scan_in\[$chain\]"]
    if {$net eq "NULL"} {
        fail "no net scan_in\[$chain\]"
        continue
    }
    set members {}
    set clocks {}
    set latches 0
    set end ""
    while 1 {
        set loads [lsearch -all -inline -regexp [lmap iterm [loads_through_buffers $net] {
            list [[$iterm getMTerm] getName] [$iterm getInst]}] {^(SCD|D) }]
        set next {}
        foreach load $loads {
            lassign $load pin inst
            if {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dllrq* [[$inst getMaster] getName]])} {
                lappend next $inst
            }
        }
        if {[llength $next] == 0} {
            set end [ports_through_buffers $net]
            break
        }
        if {[llength $next] > 1} {
            fail "chain $chain forks after [llength $members] cells"
            break
        }
        set inst [lindex $next 0]
        if {[$inst findITerm SCD] eq "NULL"} {
            incr latches
            set latch_at [llength $members]
        } else {
            if {[dict get $scan_flops $inst]} {
                fail "[$inst getName] is in two chains"
                break
            }
            dict set scan_flops $inst 1
            lappend members $inst
            lappend clocks [clock_of $inst]
        }
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            fail "chain $chain stops at [$inst getName]"
            break
        }
    }
    if {[llength $end] != 1 || [lindex $end 0] ne "scan_out\[$chain\]"} {
        fail "chain $chain from scan_in\[$chain\] ends at {$end}, not scan_out\[$chain\]"
    }
    lappend lengths [llength $members]

    # The register clock's flip-flops come first, then exactly one lockup latch, then the core clock's.
    set changes 0
    for {set index 1} {$index < [llength $clocks]} {incr index} {
        if {[lindex $clocks $index] ne [lindex $clocks [expr {$index - 1}]]} {
            incr changes
        }
    }
    if {$changes > 1 || ($changes == 1 && ([lindex $clocks 0] ne "clk_reg" || $latches != 1
            || [lindex $clocks $latch_at] ne "clk_core" || [lindex $clocks $latch_at-1] ne "clk_reg"))} {
        fail "chain $chain changes clock $changes times, with $latches lockup latches"
    } elseif {$changes == 0 && $latches} {
        fail "chain $chain has a lockup latch but one clock"
    }

    # The last flip-flop must not be a synchronizer's first stage: data straight from the other clock or a tie.
    if {[llength $members]} {
        set last [lindex $members end]
        lassign [driver_through_buffers [[$last findITerm D] getNet]] kind source
        if {$kind eq "inst" && ([string match sg13g2_tie* [[$source getMaster] getName]]
                || ([$source findITerm CLK] ne "NULL" && [clock_of $source] ne [clock_of $last]))} {
            fail "chain $chain ends on [$last getName], a synchronizer's first stage"
        }
    }
}
set unchained [llength [dict keys [dict filter $scan_flops value 0]]]
if {$unchained} {
    fail "$unchained scan flip-flops are in no chain"
}
if {[llength $lengths] == $chain_count} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$shortest == 0 || $longest > (1 + $chain_spread) * $shortest} {
        fail "chain lengths {$lengths} are not within [expr {round(100 * $chain_spread)}]%"
    } else {
        pass "$chain_count chains of $shortest to $longest flip-flops"
    }
}

# The scan enable reaches every scan flip-flop through buffers whose nets stay within the fanout limit.
set heavy 0
foreach inst [dict keys $scan_flops] {
    lassign [driver_through_buffers [[$inst findITerm SCE] getNet]] kind source inversions
    if {$kind ne "port" || $source ne "scan_en" || $inversions % 2} {
        set source [expr {$kind eq "inst" ? [$source getName] : $source}]
        fail "[$inst getName] takes its scan enable from $source through $inversions inverters"
        break
    }
}
foreach net [$block getNets] {
    lassign [driver_through_buffers $net] kind source
    if {$kind eq "port" && $source eq "scan_en"} {
        set fanout [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isInputSignal}] 0]]
        if {$fanout > 8} {
            incr heavy
        }
    }
}
if {$heavy} {
    fail "$heavy nets of the scan enable tree drive more than 8 pins"
} else {
    pass "scan_en reaches every scan flip-flop on a buffer tree"
}

if {$failures} {
    puts "floorplan check: $failures failures"
    exit 1
}
puts "floorplan check: pass"
exit 0
