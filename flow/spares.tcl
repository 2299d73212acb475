# SPARE CELL GROUPS
# Groups stand where the registers are dense, by k-means over the registers' places after global
# placement, and further groups go where a register would otherwise lie more than 100 um from one. Each
# group's inputs hang on tie cells of its own and its outputs stay open, so a metal-only change can use
# it. The spare flip-flops and their ties are left without dont_touch, which would stop the tree builder,
# and they join no chain and no clock net.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {100.0 * $dbu}]
set mean_groups 64
set rounds 20

set points {}
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_(s?dfrbp|dllr)} [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend points [list $x $y]
    }
}
set points [lsort -integer -index 1 [lsort -integer -index 0 $points]]

proc nearest {x y centres} {
    set best 0
    set least inf
    set index 0
    foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
        if {$distance < $least} {
            set least $distance
            set best $index
        }
        incr index
    }
    return [list $best [expr {sqrt($least)}]]
}

# Seeds by farthest point, then k-means
set centres [list [lindex $points 0]]
set gaps [lmap point $points {expr inf}]
while {[llength $centres] < $mean_groups} {
    lassign [lindex $centres end] cx cy
    set farthest 0
    set index 0
    foreach point $points gap $gaps {
        lassign $point x y
        set distance [expr {min($gap, ($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy))}]
        lset gaps $index $distance
        if {$distance > [lindex $gaps $farthest]} {
            set farthest $index
        }
        incr index
    }
    lappend centres [lindex $points $farthest]
}
for {set round 0} {$round < $rounds} {incr round} {
    set sums [lmap centre $centres {list 0 0 0}]
    foreach point $points {
        lassign $point x y
        set group [lindex [nearest $x $y $centres] 0]
        lassign [lindex $sums $group] sx sy count
        lset sums $group [list [expr {$sx + $x}] [expr {$sy + $y}] [incr count]]
    }
    set centres [lmap centre $centres sum $sums {
        lassign $sum sx sy count
        expr {$count ? [list [expr {round($sx / $count)}] [expr {round($sy / $count)}]] : $centre}
    }]
}

# A centre between two units can fall on a macro or a blockage: each moves to its nearest register.
set centres [lmap centre $centres {
    lassign $centre cx cy
    set best ""
    set least inf
    foreach point $points {
        lassign $point x y
        set distance [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
        if {$distance < $least} {
            set least $distance
            set best $point
        }
    }
    set best
}]

# Registers out of reach: a group goes on the register that reaches most of them
while {1} {
    set far {}
    foreach point $points {
        lassign $point x y
        if {[lindex [nearest $x $y $centres] 1] > $reach} {
            lappend far $point
        }
    }
    if {![llength $far]} break
    set best ""
    set most 0
    foreach candidate $far {
        lassign $candidate cx cy
        set count 0
        foreach point $far {
            lassign $point x y
            if {hypot($x - $cx, $y - $cy) <= $reach} {
                incr count
            }
        }
        if {$count > $most} {
            set most $count
            set best $candidate
        }
    }
    lappend centres $best
}
puts "spare groups: [llength $centres], of them [expr {[llength $centres] - $mean_groups}] for reach"

# GROUP CONTENTS
# Odd groups take the OR-AND gate in place of the AND-OR gate.
proc spare_cell {group role master x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] \
        [format "spare_%02d_%s" $group $role]]
    if {$inst eq "NULL"} {
        error "spare cell $group $role could not be created"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc spare_net {group role} {
    return [odb::dbNet_create [ord::get_db_block] [format "spare_%02d_%s" $group $role]]
}

proc spare_group {group x y} {
    set high [spare_net $group high]
    set low [spare_net $group low]
    set flop_high [spare_net $group flop_high]
    set flop_low [spare_net $group flop_low]
    [[spare_cell $group tie_high sg13g2_tiehi $x $y] findITerm L_HI] connect $high
    [[spare_cell $group tie_low sg13g2_tielo $x $y] findITerm L_LO] connect $low
    [[spare_cell $group flop_tie_high sg13g2_tiehi $x $y] findITerm L_HI] connect $flop_high
    [[spare_cell $group flop_tie_low sg13g2_tielo $x $y] findITerm L_LO] connect $flop_low

    set gates [list \
        nand2 sg13g2_nand2_1 {A B} $high \
        nor2 sg13g2_nor2_1 {A B} $low \
        [expr {$group % 2 ? "oai21" : "aoi21"}] [expr {$group % 2 ? "sg13g2_o21ai_1" : "sg13g2_a21oi_1"}] \
            {A1 A2 B1} $low \
        mux2 sg13g2_mux2_1 {A0 A1 S} $low \
        inv sg13g2_inv_2 {A} $high \
        buf sg13g2_buf_2 {A} $high]
    foreach {role master pins net} $gates {
        set inst [spare_cell $group $role $master $x $y]
        foreach pin $pins {
            [$inst findITerm $pin] connect $net
        }
        $inst setDoNotTouch 1
    }
    foreach role {flop0 flop1} {
        set inst [spare_cell $group $role sg13g2_sdfrbpq_1 $x $y]
        foreach pin {D SCD SCE CLK} {
            [$inst findITerm $pin] connect $flop_low
        }
        [$inst findITerm RESET_B] connect $flop_high
    }
    foreach net [list $high $low] {
        $net setDoNotTouch 1
        foreach iterm [$net getITerms] {
            [$iterm getInst] setDoNotTouch 1
        }
    }
}

set group 0
foreach centre $centres {
    lassign $centre x y
    spare_group $group $x $y
    incr group
}
