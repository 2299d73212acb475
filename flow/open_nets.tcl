# DESIGN AS SIGN-OFF READS IT
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# EXTRACTION
set list $::env(OPEN_NETS)
file delete $list
set spef [file rootname $list].spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef
file delete $spef

# OPEN NETS
# The timer lists every load that the extracted network does not join to its driver, and every pin of a
# net without wire. Nets with a single pin and the supplies are left out, as sign-off leaves them.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set unannotated {}
foreach line [split $text \n] {
    dict set unannotated [string map {\\ {}} [string trim $line]] 1
}
set open {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [concat [$net getITerms] [$net getBTerms]]
    if {[llength $pins] < 2} continue
    foreach pin $pins {
        if {[dict exists $unannotated [string map {\\ {}} [$pin getName]]]} {
            lappend open [$net getName]
            break
        }
    }
}

set file [open $list w]
foreach name $open {
    puts $file $name
}
close $file
puts "[llength $open] nets open to extraction in $::env(DEF)"
foreach name [lrange $open 0 19] {
    puts "open $name"
}
exit [expr {[llength $open] > 0}]
