# Every Liberty model must parse and hold every signal pin of the abstract LEF. VIEW_LEF and VIEW_LIBS
# may name scratch copies with a fault put in.
read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_LEF)
set master [[ord::get_db] findMaster $::env(TOP)]
set lef_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] == "SIGNAL"} {
        lappend lef_pins [$mterm getName]
    }
}
puts "[llength $lef_pins] signal pins in $::env(VIEW_LEF)"

set status 0
foreach lib $::env(VIEW_LIBS) {
    set before [lmap l [get_libs -quiet *] {get_name $l}]
    if {[catch {read_liberty $lib} message]} {
        puts "fail $lib: $message"
        set status 1
        continue
    }
    set library [lindex [lmap l [get_libs -quiet *] {
        if {[get_name $l] in $before} continue
        get_name $l
    }] 0]
    set missing {}
    foreach name $lef_pins {
        if {![llength [get_lib_pins -quiet "$library/$::env(TOP)/[string map {[ \[ ] \]} $name]"]]} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        puts "fail $lib: [llength $missing] pins missing ([lrange $missing 0 4])"
        set status 1
    } else {
        puts "pass $lib: every pin"
    }
}
puts "views check: [expr {$status ? {fail} : {pass}}]"
exit $status
