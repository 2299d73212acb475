if {[llength $argv] != 2} {
    puts stderr "usage: tclsh scan_faults.tcl NETLIST FOLDER"
    exit 2
}
lassign $argv netlist folder
file mkdir $folder
set handle [open $netlist]
set text [read $handle]
close $handle

proc write_copy {path text} {
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
    puts "wrote $path"
}

# SCAN INPUTS SWAPPED
# The scan data pins of two flip-flops in the middle of the chains trade their nets.
set pins [regexp -all -inline -indices {\.SCD\((\\\S+ |[^\s()]+)\)} $text]
set chain_pins {}
foreach {whole net} $pins {
    if {![string match scan_in* [string range $text {*}$net]]} {
        lappend chain_pins $net
    }
}
if {[llength $chain_pins] < 2} {
    error "$netlist has no scan chain to break"
}
set first [lindex $chain_pins [expr {[llength $chain_pins] / 3}]]
set second [lindex $chain_pins [expr {2 * [llength $chain_pins] / 3}]]
set first_net [string trimright [string range $text {*}$first]]
set second_net [string trimright [string range $text {*}$second]]
set swapped [string replace $text {*}$second "$first_net "]
set swapped [string replace $swapped {*}$first "$second_net "]
puts "scan data pins swapped: $first_net and $second_net"
write_copy [file join $folder scan_in_swapped.v] $swapped

# LOCKUP LATCH BYPASSED
# The first clk_core flip-flop of chain 0 takes the last clk_reg bit straight from the latch's input, and
# the latch is left holding its tie.
if {![regexp -indices {sg13g2_dllrq_\d+\s+scan_lockup\s+\(\.D\((\\\S+ |[^\s()]+)\)} $text -> latch_pin]} {
    error "$netlist has no lockup latch scan_lockup"
}
set latch_input [string trimright [string range $text {*}$latch_pin]]
set bypassed [string replace $text {*}$latch_pin "scan_lockup_high"]
set bypassed [regsub {\.SCD\(scan_lockup_q\)} $bypassed ".SCD($latch_input )"]
if {[string first "($latch_input )" $bypassed] < 0} {
    error "no scan data pin on scan_lockup_q"
}
puts "lockup latch bypassed from $latch_input"
write_copy [file join $folder lockup_bypassed.v] $bypassed
