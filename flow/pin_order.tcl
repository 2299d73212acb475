proc pin_edge {box die} {
    lassign $die dx0 dy0 dx1 dy1
    lassign $box x0 y0 x1 y1
    if {$x0 <= $dx0} {
        return west
    } elseif {$x1 >= $dx1} {
        return east
    } elseif {$y0 <= $dy0} {
        return south
    } elseif {$y1 >= $dy1} {
        return north
    }
    return inside
}

# The pins placed here take the released DEF's order along each edge. The places found stay, so every pin
# keeps a legal slot, and are dealt out lowest first.
proc order_pins_as {def} {
    set block [ord::get_db_block]
    set file [open $def]
    set text [read $file]
    close $file
    if {![regexp {\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> dx0 dy0 dx1 dy1]} {
        error "no DIEAREA in $def"
    }
    if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
        error "no PINS section in $def"
    }

    # The released order: each signal pin's edge and its place along it
    set released {}
    foreach entry [regexp -all -inline {\n\s*- [^;]*;} $section] {
        if {![regexp {^\s*- (\S+) } $entry -> name]} {
            error "unreadable pin in $def: [string range $entry 0 80]"
        }
        if {[regexp {\+ SPECIAL} $entry]} continue
        if {![regexp {\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> x0 y0 x1 y1]
                || ![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N} $entry -> status x y]} {
            error "pin $name in $def has no single placed shape"
        }
        set box [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
        set edge [pin_edge $box [list $dx0 $dy0 $dx1 $dy1]]
        set along [expr {$edge in {west east} ? $y + ($y0 + $y1) / 2 : $x + ($x0 + $x1) / 2}]
        dict lappend released $edge [list $along $name]
    }

    # The places found here, by edge
    set die [$block getDieArea]
    set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set slots {}
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set bpins [$bterm getBPins]
        if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
            error "pin [$bterm getName] has not one shape"
        }
        set bpin [lindex $bpins 0]
        set shape [lindex [$bpin getBoxes] 0]
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        set edge [pin_edge $box $die_box]
        set along [expr {$edge in {west east} ? ([$shape yMin] + [$shape yMax]) / 2 : ([$shape xMin] + [$shape xMax]) / 2}]
        dict lappend slots $edge [list $along [$bterm getName] [$shape getTechLayer] $box [$bpin getPlacementStatus]]
        incr count
    }
    if {[lsort [dict keys $slots]] ne [lsort [dict keys $released]]} {
        error "pins here lie on the edges [lsort [dict keys $slots]], in $def on [lsort [dict keys $released]]"
    }

    # Deal the places out in the released order
    set moved 0
    dict for {edge places} $slots {
        set places [lsort -integer -index 0 $places]
        set names [lmap pin [lsort -integer -index 0 [dict get $released $edge]] {lindex $pin 1}]
        if {[lsort [lmap place $places {lindex $place 1}]] ne [lsort $names]} {
            error "the $edge edge holds other pins here than in $def"
        }
        foreach place $places name $names {
            lassign $place along old layer box status
            if {$name ne $old} {
                incr moved
            }
            set bterm [$block findBTerm $name]
            foreach bpin [$bterm getBPins] {
                odb::dbBPin_destroy $bpin
            }
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $layer {*}$box
            $bpin setPlacementStatus $status
        }
    }
    puts "pins put in the order of $def: $count on [dict size $slots] edges, $moved moved"
}
