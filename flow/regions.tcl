# Cells that later steps add (scan cells, buffers, ties) join the region under them, or the nearest one
# where they stand in a halo or a gap, since the placer keeps every region closed to cells from outside.
proc join_regions {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend boxes [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
        set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
        set nearest ""
        set least inf
        foreach box $boxes {
            lassign $box region x0 y0 x1 y1
            set dx [expr {max($x0 - $x, 0, $x - $x1)}]
            set dy [expr {max($y0 - $y, 0, $y - $y1)}]
            set distance [expr {$dx + $dy}]
            if {$distance < $least} {
                set least $distance
                set nearest $region
            }
        }
        $nearest addInst $inst
        incr joined
    }
    puts "cells joined to regions: $joined"
}
