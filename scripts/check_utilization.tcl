# TARGETS
set utilization_target 0.52      ;# cell and macro area over core area at RTL freeze
# A part with an outline of its own gives its target; the compact part's is 62%.
if {[info exists ::env(UTILIZATION_TARGET)]} {
    set utilization_target $::env(UTILIZATION_TARGET)
}
set utilization_tolerance 0.005  ;# rounding of the outline to whole microns
set aspect_target 1.5            ;# outline width over height
set aspect_tolerance 0.01

set failures 0
proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}
proc pass {text} {
    puts "pass $text"
}

foreach name {FREEZE_DEF DEF} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "FAIL $name names no readable DEF"
        exit 1
    }
}
foreach lef $::env(LEFS) {
    read_lef $lef
}
set db [ord::get_db]

source [file dirname [info script]]/freeze_area.tcl

# UTILIZATION AT FREEZE
read_def $::env(FREEZE_DEF)
set block [ord::get_db_block]
lassign [cell_areas $block] cells macros
set core [core_area $block]
set utilization [expr {($cells + $macros) / $core}]
set line [format "utilization at freeze %.2f%% (cells with scan %.0f um2, macros %.0f um2, core %.0f um2)" \
    [expr {100 * $utilization}] $cells $macros $core]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    fail "$line, not [expr {100 * $utilization_target}]% within [expr {100 * $utilization_tolerance}] points"
} else {
    pass $line
}

set die [$block getDieArea]
set aspect [expr {[$die dx] / double([$die dy])}]
set line [format "outline %.1f x %.1f um, aspect %.3f" [expr {[$die dx] / double([$block getDbUnitsPerMicron])}] \
    [expr {[$die dy] / double([$block getDbUnitsPerMicron])}] $aspect]
if {abs($aspect / $aspect_target - 1) > $aspect_tolerance} {
    fail "$line, not 3:2"
} else {
    pass $line
}
set freeze_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# UTILIZATION OF THE LAYOUT
# Reported only: taps, repair and the clock tree raise it after the freeze. The outline must be the frozen one.
odb::dbChip_destroy [$db getChip]
read_def $::env(DEF)
set block [ord::get_db_block]
set cells 0.0
set macros 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight])}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
    } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
        set cells [expr {$cells + $area}]
    }
}
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set core [core_area $block]
puts [format "layout utilization %.2f%% (cells %.0f um2 without fill and decap, macros %.0f um2) in %s" \
    [expr {100 * ($cells + $macros) / $dbu2 / $core}] [expr {$cells / $dbu2}] [expr {$macros / $dbu2}] $::env(DEF)]
set die [$block getDieArea]
if {[list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] ne $freeze_die} {
    fail "the layout's outline differs from the floorplan's"
}

if {$failures} {
    puts "utilization check: $failures failures"
    exit 1
}
puts "utilization check: pass"
exit 0
