# SPARE REACH AFTER REPAIR
# Legalization after the repairs can carry a register well away from where the groups were placed. Where
# a register now lies more than 105 um from every group's centre, a further group goes on the register
# that reaches most of those, until none is left.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach_after_repair [expr {105.0 * $dbu}]

set group_sums {}
set registers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {[regexp {^spare_(\d+)_} $name -> number]} {
        if {![string match spare_*_tie_* $name]} {
            set number [scan $number %d]
            lassign [expr {[dict exists $group_sums $number] ? [dict get $group_sums $number] : {0 0 0}}] sx sy count
            dict set group_sums $number [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
        }
    } elseif {[regexp {^sg13g2_(s?dfrbp|dllr)} [[$inst getMaster] getName]]} {
        lappend registers [list $x $y]
    }
}
if {![dict size $group_sums]} {
    error "no spare group to measure the reach from"
}
set centres [lmap {number sums} $group_sums {
    lassign $sums sx sy count
    list [expr {$sx / double($count)}] [expr {$sy / double($count)}]
}]

set added_groups 0
while {1} {
    set far {}
    foreach point $registers {
        lassign $point x y
        if {[lindex [nearest $x $y $centres] 1] > $reach_after_repair} {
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
            if {hypot($x - $cx, $y - $cy) <= $reach_after_repair} {
                incr count
            }
        }
        if {$count > $most} {
            set most $count
            set best $candidate
        }
    }
    lappend centres $best
    lassign $best x y
    spare_group [dict size $group_sums] $x $y
    dict set group_sums [dict size $group_sums] {}
    incr added_groups
}
puts "spare groups added for reach after repair: $added_groups"
