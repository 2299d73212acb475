source [file dirname [info script]]/load.tcl

set reports $::env(REPORTS)

source [file dirname [info script]]/decap.tcl

# DETAILED ROUTE
# The router cures antenna violations at its end, with bridges on a higher layer.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# NETS OPEN TO EXTRACTION
# Extraction rebuilds each net's tree from the DEF's segments, and where a via and four segment ends of
# one layer met at a point it cut a branch loose, though the router's checker and a trace of the metal
# found the net whole. Each round reads the DEF back as sign-off does and reroutes the nets that the
# extracted network leaves open, from one layer higher each round, because a reroute on the same layers
# drew the same joint.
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

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set bottom [lindex [split $::env(SIGNAL_LAYERS) -] 0]
set level [[$tech findLayer $bottom] getRoutingLevel]
set rounds 3
set rerouted {}
for {set round 1} {1} {incr round} {
    set names [open_nets $round]
    puts "round $round: [llength $names] nets open to extraction [lrange $names 0 9]"
    if {![llength $names]} break
    if {$round == $rounds} {
        error "[llength $names] nets still open to extraction after $rounds rounds: [lrange $names 0 9]"
    }
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "no net $name in the routed design"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend rerouted $name
    }
    set lowest [[$tech findRoutingLayer [expr {$level + $round}]] getName]
    detailed_route -output_drc $reports/route_drc.rpt -verbose 1 -bottom_routing_layer $lowest
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
}
set antennas [check_antennas -report_file $reports/route_antennas.rpt]

save_stage 10_route

set file [open $reports/route_drc.rpt]
set violations [regexp -all {violation type} [read $file]]
close $file
set file [open $reports/route_summary.txt w]
puts $file "stage route drc $violations antennas $antennas rerouted [llength [lsort -unique $rerouted]]"
close $file
