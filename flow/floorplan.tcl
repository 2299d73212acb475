source [file dirname [info script]]/load.tcl

# OUTLINE AND ROWS
set die_width 2100
set die_height 1400
set core_margin 20
# A part with another outline names its settings file, which may set the outline and the matcher corner's
# least size.
if {[info exists ::env(PART_SETTINGS)]} {
    source $::env(PART_SETTINGS)
}
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# TRACKS
# The cells' pins lie on a 0.48 um grid in x and a 0.42 um grid in y from the core's corner, finer than
# the layers' own pitches, so every signal layer takes that grid.
set track_x0 [expr {fmod($core_x0, 0.48)}]
set track_y0 [expr {fmod($core_y0, 0.42)}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset $track_x0 -x_pitch 0.48 -y_offset $track_y0 -y_pitch 0.42
}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

# MACRO STACKS
# Each bank's two macros fill one corner of the core, pin edges facing an 80 um channel: copy 0 above in
# R0 (pins on its lower edge), copy 1 below in MX (pins on its upper edge).
set channel 80.0
set halo 20.0
set macro_width 0
set macro_height 0
set stacks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {![regexp {u_bank([0-3])\..*u_copy([01])\.} [$inst getName] -> bank copy]} {
        error "macro [$inst getName] belongs to no bank copy"
    }
    set macro_width [expr {[$master getWidth] / double($dbu)}]
    set macro_height [expr {[$master getHeight] / double($dbu)}]
    dict set stacks $bank $copy $inst
}
if {[dict size $stacks] != 4} {
    error "found the macros of [dict size $stacks] banks, not 4"
}
set stack_width $macro_width
set stack_height [expr {2 * $macro_height + $channel}]

# Macro corners go on the cells' grid from the core's corner, rounded inwards.
proc snap_down {value origin step} {
    expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

foreach bank {0 1 2 3} {
    set west [expr {$bank % 2 == 0}]
    set north [expr {$bank < 2}]
    set x [expr {$west ? $core_x0 : [snap_down [expr {$core_x1 - $stack_width}] $core_x0 0.48]}]
    set y_low [expr {$north ? [snap_down [expr {$core_y1 - $stack_height}] $core_y0 0.42] : $core_y0}]
    set upper [dict get $stacks $bank 0]
    set lower [dict get $stacks $bank 1]
    place_macro -macro_name [$upper getName] -orientation R0 -exact \
        -location [list $x [expr {$y_low + $macro_height + $channel}]]
    place_macro -macro_name [$lower getName] -orientation MX -exact -location [list $x $y_low]
    foreach inst [list $upper $lower] {
        $inst setPlacementStatus FIRM
    }
    dict set channels $bank [list $x [expr {$y_low + $macro_height}] [expr {$x + $stack_width}] \
        [expr {$y_low + $macro_height + $channel}]]
}

# SPINES
# The spines are what is left of the core after the stacks and their halos.
lassign [dict get $channels 0] - north_channel_y0
lassign [dict get $channels 1] east_x0
set spine_x0 [expr {$core_x0 + $stack_width + $halo}]
set spine_x1 [expr {$east_x0 - $halo}]
set spine_y0 [expr {$core_y0 + $stack_height + $halo}]
set spine_y1 [expr {$north_channel_y0 - $macro_height - $halo}]

# HALOS
# A hard blockage on every side of a stack that faces a spine, but for the mouth of its channel, which is
# the bank logic's only way out.
foreach bank {0 1 2 3} {
    lassign [dict get $channels $bank] x0 channel_y0 x1 channel_y1
    set west [expr {$bank % 2 == 0}]
    set north [expr {$bank < 2}]
    set stack_y0 [expr {$channel_y0 - $macro_height}]
    set stack_y1 [expr {$channel_y1 + $macro_height}]
    set halo_x0 [expr {$west ? $x1 : $x0 - $halo}]
    set halo_x1 [expr {$west ? $x1 + $halo : $x0}]
    create_blockage -region [list $halo_x0 $stack_y0 $halo_x1 $channel_y0]
    create_blockage -region [list $halo_x0 $channel_y1 $halo_x1 $stack_y1]
    set halo_x0 [expr {$west ? $x0 : $x0 - $halo}]
    set halo_x1 [expr {$west ? $x1 + $halo : $x1}]
    if {$north} {
        create_blockage -region [list $halo_x0 [expr {$stack_y0 - $halo}] $halo_x1 $stack_y0]
    } else {
        create_blockage -region [list $halo_x0 $stack_y1 $halo_x1 [expr {$stack_y1 + $halo}]]
    }
}

# MATCHER JOIN
# The matcher's north arm reaches its east arm only round the foot of the north-east stack, where the
# wires between them pile up. Cells there are held to 30% of the rows, to leave the vertical tracks to
# those wires.
set join 40.0
create_blockage -region [list [expr {$spine_x1 - $join}] $spine_y1 $spine_x1 [expr {$spine_y1 + $join}]] \
    -max_density 30

# UNIT AREAS
# Each unit's cells carry its instance name as a prefix, and the cells of no unit are the test and reset
# logic of the top. A flip-flop counts at the area of its scan twin, which the next step swaps in.
set db [ord::get_db]
proc master_area {master} {
    expr {[$master getWidth] * double([$master getHeight]) / $::dbu / $::dbu}
}
foreach {plain scan} {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
        sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2} {
    dict set scan_area $plain [master_area [$db findMaster $scan]]
}
set units {u_ingress_a u_ingress_b u_pairgen u_binner u_router u_bank0 u_bank1 u_bank2 u_bank3 u_peakfind
    u_peaklist u_matcher u_resout u_regs}
foreach unit [concat $units top] {
    dict set unit_area $unit 0.0
    dict set unit_flops $unit 0
    dict set unit_cells $unit {}
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set unit top
    regexp {^(u_[a-z0-9_]+)\.} [$inst getName] -> unit
    if {![dict exists $unit_area $unit]} {
        set unit top
    }
    set area [master_area $master]
    if {[dict exists $scan_area [$master getName]]} {
        set area [dict get $scan_area [$master getName]]
        dict incr unit_flops $unit
    }
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
    dict lappend unit_cells $unit $inst
}
proc area_of {names} {
    set sum 0.0
    foreach name $names {
        set sum [expr {$sum + [dict get $::unit_area $name]}]
    }
    return $sum
}

set unit_report [open $::env(REPORTS)/units.rpt w]
puts $unit_report [format "%-12s %7s %6s %10s" unit cells flops area_um2]
foreach unit [concat $units top] {
    puts $unit_report [format "%-12s %7d %6d %10.0f" $unit [llength [dict get $unit_cells $unit]] \
        [dict get $unit_flops $unit] [dict get $unit_area $unit]]
}
close $unit_report

# REGIONS
# No region may hold more than 60% cells before the clock tree, and placement repair adds some 5%, so
# regions are sized for 55% where the floorplan leaves a choice.
# The matcher fills the north arm, the inner end of the east arm and the north-east corner of the
# centre. The corner joins the two arms, so the matcher is one piece and its greedy step can sit next to
# the peak list. Ingress B takes the outer end of the east arm, sized so that both units fill alike.
# The centre holds the peak finder and peak list. When they need more room it reaches into the inner end
# of the west arm, next to the mouths of the west banks' channels. The rest of the west arm is shared by
# its units in proportion to their areas, the router at the inner end.
set region_fill 0.55
set spine_height [expr {$spine_y1 - $spine_y0}]
set corner_x0 [expr {$spine_x1 - ($spine_x1 - $spine_x0) / 3.0}]
set corner_y0 [expr {$spine_y1 - $spine_height / 2.0}]
if {[info exists matcher_corner_min]} {
    lassign $matcher_corner_min corner_width corner_height
    set corner_x0 [expr {min($corner_x0, $spine_x1 - $corner_width)}]
    set corner_y0 [expr {min($corner_y0, $spine_y1 - $corner_height)}]
}
set corner_area [expr {($spine_x1 - $corner_x0) * ($spine_y1 - $corner_y0)}]

set north_area [expr {($spine_x1 - $spine_x0) * ($core_y1 - $spine_y1)}]
set east_area [expr {($core_x1 - $spine_x1) * $spine_height}]
set east_fill [expr {[area_of {u_matcher u_ingress_b}] / ($north_area + $corner_area + $east_area)}]
set east_split [expr {$core_x1 - [area_of u_ingress_b] / $east_fill / $spine_height}]

set centre_area [expr {($spine_x1 - $spine_x0) * $spine_height - $corner_area}]
set centre_extra [expr {max(0.0, [area_of {u_peakfind u_peaklist}] / $region_fill - $centre_area)}]
set centre_x0 [expr {$spine_x0 - $centre_extra / $spine_height}]
set west_width [expr {$centre_x0 - $core_x0}]
set west_split [expr {$centre_x0 - $west_width * [area_of u_router] / [area_of {u_ingress_a u_pairgen u_binner u_router}]}]

set regions [dict create \
    west [list [list $core_x0 $spine_y0 $west_split $spine_y1]] \
    router [list [list $west_split $spine_y0 $centre_x0 $spine_y1]] \
    centre [list [list $centre_x0 $spine_y0 $corner_x0 $spine_y1] [list $corner_x0 $spine_y0 $spine_x1 $corner_y0]] \
    matcher [list [list $spine_x0 $spine_y1 $spine_x1 $core_y1] [list $corner_x0 $corner_y0 $spine_x1 $spine_y1] \
        [list $spine_x1 $spine_y0 $east_split $spine_y1]] \
    east [list [list $east_split $spine_y0 $core_x1 $spine_y1]] \
    south [list [list $spine_x0 $core_y0 $spine_x1 $spine_y0]]]
set members [dict create west {u_ingress_a u_pairgen u_binner} router u_router centre {u_peakfind u_peaklist} \
    matcher u_matcher east u_ingress_b south {u_resout u_regs top}]
foreach bank {0 1 2 3} {
    lassign [dict get $channels $bank] x0 y0 x1 y1
    if {$bank % 2 == 0} {
        set x1 $spine_x0
    } else {
        set x0 $spine_x1
    }
    dict set regions bank$bank [list [list $x0 $y0 $x1 $y1]]
    dict set members bank$bank u_bank$bank
}

# BANK MOUTHS
# The channel is a bank region's whole room unless a part sets bank_fill. Each bank region then reaches
# out of its channel's mouth into the arm, as far as the bank's cells need to fill no more than bank_fill
# of it at the floorplan, and the arm's region gives that strip up.
if {[info exists bank_fill]} {
    set arms [dict create north [lindex [dict get $regions matcher] 0] south [lindex [dict get $regions south] 0]]
    foreach bank {0 1 2 3} {
        lassign [lindex [dict get $regions bank$bank] 0] x0 y0 x1 y1
        set room [expr {($x1 - $x0) * ($y1 - $y0)}]
        set depth [expr {max(0.0, [area_of u_bank$bank] / $bank_fill - $room) / ($y1 - $y0)}]
        if {$bank % 2 == 0} {
            set x1 [expr {$x1 + $depth}]
        } else {
            set x0 [expr {$x0 - $depth}]
        }
        dict set regions bank$bank [list [list $x0 $y0 $x1 $y1]]
        dict set mouths $bank [list $depth $y0 $y1]
        puts [format "bank %d reaches %.1f um out of its channel" $bank $depth]
    }
    # An arm keeps the strip between the two mouths at the channels' height and all above and below it.
    foreach arm {north south} west_bank {0 2} east_bank {1 3} {
        lassign [dict get $arms $arm] ax0 ay0 ax1 ay1
        lassign [dict get $mouths $west_bank] west_depth y0 y1
        lassign [dict get $mouths $east_bank] east_depth east_y0 east_y1
        if {abs($y0 - $east_y0) > 1e-6 || abs($y1 - $east_y1) > 1e-6} {
            error "the $arm channels are not level"
        }
        dict set arm_boxes $arm [list [list $ax0 $ay0 $ax1 $y0] [list [expr {$ax0 + $west_depth}] $y0 \
            [expr {$ax1 - $east_depth}] $y1] [list $ax0 $y1 $ax1 $ay1]]
    }
    dict set regions matcher [concat [dict get $arm_boxes north] [lrange [dict get $regions matcher] 1 end]]
    dict set regions south [dict get $arm_boxes south]
}

set region_report [open $::env(REPORTS)/regions.rpt w]
puts $region_report [format "%-8s %12s %12s %6s  %s" region cells_um2 room_um2 fill units]
dict for {name boxes} $regions {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    set room 0.0
    foreach box $boxes {
        lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
        odb::dbBox_create $region $x0 $y0 $x1 $y1
        set room [expr {$room + ($x1 - $x0) * double($y1 - $y0) / $dbu / $dbu}]
    }
    foreach unit [dict get $members $name] {
        foreach inst [dict get $unit_cells $unit] {
            $region addInst $inst
        }
    }
    set area [area_of [dict get $members $name]]
    puts $region_report [format "%-8s %12.0f %12.0f %5.1f%%  %s" $name $area $room [expr {100 * $area / $room}] \
        [dict get $members $name]]
}
close $region_report

# PINS
# Arm A on the west and arm B on the east edge within the horizontal spine, vertices on the north and
# everything else on the south edge within the vertical spine.
foreach side {west east north south} {
    dict set pins $side {}
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set side south
    if {[string match hita_* $name]} {
        set side west
    } elseif {[string match hitb_* $name]} {
        set side east
    } elseif {[string match vtx_* $name]} {
        set side north
    }
    dict lappend pins $side $name
}
set_io_pin_constraint -pin_names [dict get $pins west] -region left:$spine_y0-$spine_y1
set_io_pin_constraint -pin_names [dict get $pins east] -region right:$spine_y0-$spine_y1
set_io_pin_constraint -pin_names [dict get $pins north] -region top:$spine_x0-$spine_x1
set_io_pin_constraint -pin_names [dict get $pins south] -region bottom:$spine_x0-$spine_x1
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 4 -min_distance_in_tracks

# A drop-in replacement of a released part takes that part's pins instead. A part in another outline
# keeps a released part's order along each edge instead: its pins take the places found here in that order.
if {[info exists ::env(PIN_DEF)]} {
    source [file dirname [info script]]/pins_from_def.tcl
    copy_pins_from_def $::env(PIN_DEF)
}
if {[info exists ::env(PIN_ORDER_DEF)]} {
    source [file dirname [info script]]/pin_order.tcl
    order_pins_as $::env(PIN_ORDER_DEF)
}

save_stage 1_floorplan
