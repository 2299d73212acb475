# The outline of a part from its synthesized netlist: the freeze rule's area (cells with each flip-flop
# counted as its scan twin, and the macros) over the core at the target utilization, in a die of the target
# aspect with the block's core margins, rounded to whole microns. The core is what the rows and sites of the
# kit cover, as the floorplan lays them: from the margin rounded up to the site grid, whole sites and rows
# up to the margin at the far edges. Prints every figure and the die whose utilization is nearest the target.
set utilization_target $::env(UTILIZATION_TARGET)
set aspect_target 1.5
set core_margin 20.0

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
source [file dirname [info script]]/freeze_area.tcl
set block [ord::get_db_block]
lassign [cell_areas $block] cells macros

set site NULL
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite CoreSite] ne "NULL"} {
        set site [$lib findSite CoreSite]
    }
}
if {$site eq "NULL"} {
    error "the kit's LEF has no CoreSite"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set site_width [expr {[$site getWidth] / double($dbu)}]
set site_height [expr {[$site getHeight] / double($dbu)}]

proc core_of {width height} {
    global core_margin site_width site_height
    set x0 [expr {ceil($core_margin / $site_width - 1e-9) * $site_width}]
    set y0 [expr {ceil($core_margin / $site_height - 1e-9) * $site_height}]
    set sites [expr {int(floor(($width - $core_margin - $x0) / $site_width + 1e-9))}]
    set rows [expr {int(floor(($height - $core_margin - $y0) / $site_height + 1e-9))}]
    list $sites $rows [expr {$sites * $site_width}] [expr {$rows * $site_height}]
}

puts [format "cells with scan %.0f um2, macros %.0f um2, site %.2f x %.2f um" $cells $macros $site_width $site_height]
set wanted_core [expr {($cells + $macros) / $utilization_target}]
puts [format "core at %.1f%%: %.0f um2" [expr {100 * $utilization_target}] $wanted_core]

set best {}
set least inf
for {set height 800} {$height <= 2000} {incr height} {
    set width [expr {int(round($aspect_target * $height))}]
    lassign [core_of $width $height] sites rows core_width core_height
    set utilization [expr {($cells + $macros) / ($core_width * $core_height)}]
    if {abs($utilization - $utilization_target) < $least} {
        set least [expr {abs($utilization - $utilization_target)}]
        set best [list $width $height $sites $rows $core_width $core_height $utilization]
    }
}
lassign $best width height sites rows core_width core_height utilization
puts [format "outline %d x %d um (%.0f um2, aspect %.4f), core %.2f x %.2f um (%d sites by %d rows, %.0f um2), utilization %.2f%%" \
    $width $height [expr {$width * double($height)}] [expr {$width / double($height)}] $core_width $core_height \
    $sites $rows [expr {$core_width * $core_height}] [expr {100 * $utilization}]]
