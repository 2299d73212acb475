# Pins of another layout of the block, copied shape for shape from its DEF, so that a new layout keeps the
# released part's pins, layers and order.
proc copy_pins_from_def {def} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set file [open $def]
    set text [read $file]
    close $file
    if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
        error "no PINS section in $def"
    }
    set copied 0
    foreach entry [lrange [regexp -all -inline {\n\s*- [^;]*;} $section] 0 end] {
        if {![regexp {^\s*- (\S+) } $entry -> name]} {
            error "unreadable pin in $def: [string range $entry 0 80]"
        }
        if {[regexp {\+ SPECIAL} $entry]} continue
        if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer_name x0 y0 x1 y1]
                || ![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $entry -> status x y orient]} {
            error "pin $name in $def has no single placed shape"
        }
        if {$orient ne "N"} {
            error "pin $name in $def is turned ($orient)"
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "pin $name of $def is not a port of this design"
        }
        set layer [$tech findLayer $layer_name]
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
        $bpin setPlacementStatus [string tolower $status]
        incr copied
    }
    set signal_ports [llength [lsearch -all -not -inline -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
    if {$copied != $signal_ports} {
        error "$def gives $copied pins for $signal_ports signal ports"
    }
    puts "pins copied from $def: $copied"
}
