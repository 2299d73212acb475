source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/routing_layers.tcl

set reports $::env(REPORTS)
set block [ord::get_db_block]
set db [ord::get_db]
set summary [open $reports/eco_summary.txt w]

# BANNED CELLS
# The kit update bans these cells. Each is replaced in place by its next size, and the longest delay
# cell by the next shorter one, whose missing delay hold repair adds back. The baseline has no
# four-input multiplexer, so one found here stops the stage.
set replacements {
    sg13g2_inv_1 sg13g2_inv_2
    sg13g2_buf_1 sg13g2_buf_2
    sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1
}
set banned [concat [dict keys $replacements] sg13g2_mux4_1]

proc banned_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $::banned} {
            incr count
        }
    }
    return $count
}

# Hold repair names its buffers hold*
proc hold_buffer_area {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        if {[string match hold* [$inst getName]]} {
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    return $area
}

proc slack_line {label} {
    set setup [get_property [lindex [find_timing_paths -path_delay max -scenes func_slow -sort_by_slack] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
    set line [format "%-32s setup %7.3f ns  hold %7.3f ns  hold buffers %8.1f um2  banned %5d" \
        $label $setup $hold [hold_buffer_area] [banned_count]]
    puts $line
    puts $::summary $line
}

# START
# The baseline's places, masters and placement states, to find what the ECO changes
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
puts $summary [format "%-32s hold buffers %8.1f um2  banned %5d" "baseline" [hold_buffer_area] [banned_count]]

# REPLACEMENT IN PLACE
set swapped {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq "sg13g2_mux4_1"} {
        error "[$inst getName] is a four-input multiplexer, which this ECO does not replace"
    }
    if {[dict exists $replacements $name]} {
        if {![$inst swapMaster [$db findMaster [dict get $replacements $name]]]} {
            error "[$inst getName] could not take [dict get $replacements $name]"
        }
        dict set swapped [$inst getName] 1
    }
}
puts "cells replaced: [dict size $swapped]"

# GROWTH IN PLACE
# Each row is walked from west to east. A grown cell keeps its origin where the sites east of it are
# free, or else steps west by its growth where those sites are free, so that it still covers its old
# sites. A cell that has room on neither side is left to the detailed placer, and its old sites count
# as free for the cells after it.
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] $inst]
}
set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
}
set stepped 0
set crowded 0
dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    set ends [lsort -integer -index 0 [dict get $segments $y]]
    set last [expr {[llength $cells] - 1}]
    set previous_end -1
    for {set i 0} {$i <= $last} {incr i} {
        lassign [lindex $cells $i] x inst
        set width [[$inst getMaster] getWidth]
        set row_end [lindex [lsearch -inline -integer -index 0 -bisect $ends $x] 1]
        set next_start [expr {$i < $last ? [lindex $cells [expr {$i + 1}] 0] : $row_end}]
        set next_start [expr {min($next_start, $row_end)}]
        if {![dict exists $swapped [$inst getName]] || $x + $width <= $next_start} {
            set previous_end [expr {$x + $width}]
            continue
        }
        set old_width [[$db findMaster [lindex [dict get $start [$inst getName]] 0]] getWidth]
        set west [expr {$x - ($width - $old_width)}]
        if {$west >= max($previous_end, [lindex [lsearch -inline -integer -index 0 -bisect $ends $x] 0])} {
            $inst setLocation $west [lindex [$inst getLocation] 1]
            set previous_end [expr {$west + $width}]
            incr stepped
        } else {
            incr crowded
        }
    }
}
puts "grown cells stepped west: $stepped, left to the placer: $crowded"

# LEGALIZATION
# Only replaced and new cells may move: every other standard cell is held firm while the detailed
# placer finds each grown cell the nearest free sites, which is its own place where a site beside it
# is free.
proc legalize {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] isBlock] || ![dict exists $::start $name] || [dict exists $::swapped $name]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

global_route -start_incremental
legalize
global_route -end_incremental
estimate_parasitics -global_routing
slack_line "replaced, updated kit"

# REPAIR ON THE UPDATED KIT
repair_design
global_route -start_incremental
legalize
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup_margin 0.1 -hold_margin 0.15
global_route -start_incremental
legalize
global_route -end_incremental

repair_antennas sg13g2_antennanp
global_connect
check_antennas -report_file $reports/eco_global_route_antennas.rpt
estimate_parasitics -global_routing
slack_line "repaired, global routes"
save_stage 9_eco_global_route

# CHANGES
# A cell changed where its master or its place differs from the baseline, or where it is new. Every
# signal net on a changed cell loses its wires and is routed again; all other wires stay.
set moved 0
set grown_in_place 0
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
        lappend changed $inst
        continue
    }
    lassign [dict get $start $name] master x y
    lassign [$inst getLocation] nx ny
    if {$nx != $x || $ny != $y} {
        lappend changed $inst
        incr moved
        # A grown cell that still covers its old sites stands in place
        set old_width [[$db findMaster $master] getWidth]
        set new_width [[$inst getMaster] getWidth]
        if {$ny == $y && $nx <= $x && $nx + $new_width >= $x + $old_width} {
            incr grown_in_place
        }
    } elseif {[[$inst getMaster] getName] ne $master} {
        lappend changed $inst
    }
}
set removed 0
dict for {name record} $start {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set standard 0
dict for {name record} $start {
    if {![[$db findMaster [lindex $record 0]] isBlock]} {
        incr standard
    }
}
set line "cells: $standard baseline standard cells, [dict size $swapped] replaced, $moved moved"
append line " ($grown_in_place of them grown over their old sites), $removed removed,"
append line " [llength $changed] changed in all, [dict size $nets] nets to route again"
puts $line
puts $summary $line

# DETAILED ROUTE OF THE CHANGED NETS
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1

# NETS OPEN TO EXTRACTION
# As in the baseline's route stage: each round reads the DEF back as sign-off does and reroutes the
# nets that extraction leaves open, from one layer higher each round.
proc open_nets {round} {
    set def $::env(RESULTS)/10_route.def
    set list $::env(REPORTS)/route_open_nets.txt
    write_def $def
    file delete $list
    catch {exec env DEF=$def OPEN_NETS=$list {*}$::env(OPEN_NETS_CHECK) > $::env(REPORTS)/route_open_nets_$round.log 2>@1}
    if {![file exists $list]} {
        error "the check for open nets did not finish, see $::env(REPORTS)/route_open_nets_$round.log"
    }
    set file [open $list]
    set names [split [string trim [read $file]] \n]
    close $file
    return $names
}

set tech [ord::get_db_tech]
set bottom [lindex [split $::env(SIGNAL_LAYERS) -] 0]
set level [[$tech findLayer $bottom] getRoutingLevel]
set rounds 3
for {set round 1} {1} {incr round} {
    set names [open_nets $round]
    puts "round $round: [llength $names] nets open to extraction [lrange $names 0 9]"
    if {![llength $names]} break
    if {$round == $rounds} {
        error "[llength $names] nets still open to extraction after $rounds rounds: [lrange $names 0 9]"
    }
    foreach name $names {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set lowest [[$tech findRoutingLayer [expr {$level + $round}]] getName]
    detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1 -bottom_routing_layer $lowest
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
}
set antennas [check_antennas -report_file $reports/eco_route_antennas.rpt]

save_stage 10_route

set file [open $reports/eco_route_drc.rpt]
set violations [regexp -all {violation type} [read $file]]
close $file
puts $summary "route drc $violations antennas $antennas"
close $summary
