# DECOUPLING CELLS
# Decap goes into free sites before detailed routing, so that the router keeps its Metal1 clear of the
# cells' own. Each floorplan region gets decap in proportion to the cell area that it holds, spread over
# all of its gaps alike, up to a share of its free sites, so that every region keeps free sites for the
# kit update's repair buffers. The sites east and west of each drive-1 buffer and inverter stay free for
# the drive-2 cell that replaces it, which grows west where placement left no free site east.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS)

set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set decap_capacitance {sg13g2_decap_8 35.47 sg13g2_decap_4 17.92}  ;# fF at 1.2 V, typical
set target_capacitance 1570.0                                      ;# pF for the block
set most_used 0.70                                                ;# of a region's free sites
# A part with another charge a cycle names its settings file, which may set its own target.
if {[info exists ::env(PART_SETTINGS)]} {
    source $::env(PART_SETTINGS)
}
set padded {sg13g2_inv_1 sg13g2_buf_1}

# Floorplan regions, from the floorplan's DEF
set regions {}
set file [open $::env(RESULTS)/1_floorplan.def]
set in_regions 0
while {[gets $file line] >= 0} {
    if {[string match "REGIONS *" $line]} {
        set in_regions 1
    } elseif {[string match "END REGIONS*" $line]} {
        break
    } elseif {$in_regions && [regexp {^\s*- (\S+) (.*);} $line -> name boxes]} {
        set coordinates [regexp -all -inline {\d+} $boxes]
        foreach {x0 y0 x1 y1} $coordinates {
            dict lappend regions $name [list $x0 $y0 $x1 $y1]
        }
    }
}
close $file
if {![dict size $regions]} {
    error "no regions in $::env(RESULTS)/1_floorplan.def"
}

proc region_at {x y} {
    set nearest ""
    set least inf
    dict for {name boxes} $::regions {
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
            if {$distance < $least} {
                set least $distance
                set nearest $name
            }
        }
    }
    return $nearest
}

# SITES IN USE
# Each row as a list of taken site ranges, with the padded site of each drive-1 cell counted as taken
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    dict set rows [$box yMin],[$box xMin] [list $row [$box xMin] [$box xMax] $site_width {}]
}
set row_keys [lsort [dict keys $rows]]
set keys_at {}
foreach key $row_keys {
    dict lappend keys_at [lindex [split $key ,] 0] $key
}
set cell_area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    if {[$master getName] in $padded} {
        set x0 [expr {$x0 - [lindex [dict get $rows [lindex $row_keys 0]] 3]}]
        set x1 [expr {$x1 + [lindex [dict get $rows [lindex $row_keys 0]] 3]}]
    }
    set region [region_at [expr {($x0 + $x1) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict incr cell_area $region [expr {[$master getWidth] * [$master getHeight]}]
    foreach key [dict get $keys_at [$box yMin]] {
        lassign [dict get $rows $key] row row_x0 row_x1 site_width taken
        if {$x1 > $row_x0 && $x0 < $row_x1} {
            lappend taken [list $x0 $x1]
            dict set rows $key [list $row $row_x0 $row_x1 $site_width $taken]
        }
    }
}

# Placement blockages count as taken
set blocked {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# FREE GAPS
set gaps {}
set free_sites {}
dict for {key record} $rows {
    lassign $record row row_x0 row_x1 site_width taken
    set y [lindex [split $key ,] 0]
    set height [[$row getSite] getHeight]
    foreach box $blocked {
        lassign $box x0 y0 x1 y1
        if {$y < $y1 && $y + $height > $y0} {
            lappend taken [list $x0 $x1]
        }
    }
    set position $row_x0
    foreach range [lsort -integer -index 0 $taken] {
        lassign $range x0 x1
        set x0 [expr {$row_x0 + ($x0 - $row_x0) / $site_width * $site_width}]
        if {$x0 - $position >= $site_width} {
            lappend gaps [list $row $position [expr {($x0 - $position) / $site_width}] $site_width]
        }
        set position [expr {max($position, $row_x0 + ($x1 - $row_x0 + $site_width - 1) / $site_width * $site_width)}]
    }
    if {$row_x1 - $position >= $site_width} {
        lappend gaps [list $row $position [expr {($row_x1 - $position) / $site_width}] $site_width]
    }
}
# Long gaps are cut into pieces of 32 sites (15.4 um), so that decap spreads over them and does not pile
# up at their west ends.
set pieces {}
foreach gap $gaps {
    lassign $gap row x sites site_width
    while {$sites > 0} {
        set length [expr {min($sites, 32)}]
        lappend pieces [list $row $x $length $site_width]
        set x [expr {$x + $length * $site_width}]
        set sites [expr {$sites - $length}]
    }
}
set gaps $pieces
foreach gap $gaps {
    lassign $gap row x sites site_width
    set y [[$row getBBox] yMin]
    dict incr free_sites [region_at [expr {$x + $sites * $site_width / 2}] $y] $sites
}

# SHARE OF EACH REGION
set site_width [lindex [dict get $rows [lindex $row_keys 0]] 3]
set site_height [[[lindex [dict get $rows [lindex $row_keys 0]] 0] getSite] getHeight]
set site_capacitance [expr {[dict get $decap_capacitance sg13g2_decap_8] / 7.0}]
# A region that would pass its share of free sites is held to it, and the rest of the target goes to the
# other regions in proportion to their cell area.
set share {}
set open [dict keys $free_sites]
set wanted_sites [expr {1000.0 * $target_capacitance / $site_capacitance}]
while {[llength $open]} {
    set open_area 0.0
    foreach region $open {
        set open_area [expr {$open_area + [dict get $cell_area $region]}]
    }
    set full {}
    foreach region $open {
        set wanted [expr {$wanted_sites * [dict get $cell_area $region] / $open_area}]
        set room [expr {$most_used * [dict get $free_sites $region]}]
        if {$wanted > $room} {
            lappend full $region
            dict set share $region $most_used
            set wanted_sites [expr {$wanted_sites - $room}]
        }
    }
    if {![llength $full]} {
        foreach region $open {
            set wanted [expr {$wanted_sites * [dict get $cell_area $region] / $open_area}]
            dict set share $region [expr {$wanted / [dict get $free_sites $region]}]
        }
        break
    }
    set open [lmap region $open {expr {$region in $full ? [continue] : $region}}]
}

# INSERTION
# In each piece the region's share of sites takes decap_8 cells, then one decap_4 where four sites
# remain. What a piece cannot take is carried to the region's next piece.
set widths {}
foreach name $decap_cells {
    dict set widths $name [expr {[[$db findMaster $name] getWidth] / $site_width}]
}
set count 0
set placed {}
set carry {}
foreach gap $gaps {
    lassign $gap row x sites site_width
    set y [[$row getBBox] yMin]
    set region [region_at [expr {$x + $sites * $site_width / 2}] $y]
    set carried [expr {[dict exists $carry $region] ? [dict get $carry $region] : 0.0}]
    set wanted [expr {[dict get $share $region] * $sites + $carried}]
    set budget [expr {min($sites, int(floor($wanted)))}]
    set start $budget
    foreach name $decap_cells {
        set width [dict get $widths $name]
        while {$budget >= $width} {
            set inst [odb::dbInst_create $block [$db findMaster $name] decap_$count]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            set x [expr {$x + $width * $site_width}]
            set budget [expr {$budget - $width}]
            dict lappend placed $region $name
            incr count
        }
    }
    dict set carry $region [expr {$wanted - ($start - $budget)}]
}
global_connect
check_placement -verbose

# DECAP REPORT
set report [open $reports/decap.rpt w]
puts $report [format "%-8s %8s %8s %10s %12s %11s" region decap_8 decap_4 cap_pF free_sites free_left]
set total 0.0
set total_left 0
foreach region [lsort [dict keys $free_sites]] {
    set names [expr {[dict exists $placed $region] ? [dict get $placed $region] : {}}]
    set eights [llength [lsearch -all $names sg13g2_decap_8]]
    set fours [llength [lsearch -all $names sg13g2_decap_4]]
    set capacitance [expr {($eights * [dict get $decap_capacitance sg13g2_decap_8]
        + $fours * [dict get $decap_capacitance sg13g2_decap_4]) / 1000.0}]
    set free [dict get $free_sites $region]
    set left [expr {$free - 7 * $eights - 4 * $fours}]
    puts $report [format "%-8s %8d %8d %10.1f %12d %11d" $region $eights $fours $capacitance $free $left]
    set total [expr {$total + $capacitance}]
    incr total_left $left
}
puts $report [format "%-8s %8d %8s %10.1f %12d %11d" total $count "" $total \
    [tcl::mathop::+ {*}[dict values $free_sites]] $total_left]
close $report
puts "decap cells: $count, [format %.1f $total] pF"
