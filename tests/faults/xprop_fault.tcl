if {[llength $argv] != 2} {
    puts stderr "usage: tclsh xprop_fault.tcl RTL_FILE COPY"
    exit 2
}
lassign $argv source copy
set handle [open $source]
set text [read $handle]
close $handle

# LOST RESET
# The register port's acknowledge flip-flop keeps its reset pin but loses its reset value, so reg_ack is
# unknown from reset until the first access completes.
set start [string first "if (!rst_reg_n) begin" $text]
set line [string first "edge_ack <= 1'b0;" $text $start]
if {$start < 0 || $line < 0} {
    error "$source has no reset value of edge_ack"
}
set text [string replace $text $line [expr {$line + [string length "edge_ack <= 1'b0;"] - 1}] ";"]

file mkdir [file dirname $copy]
set handle [open $copy w]
puts -nonewline $handle $text
close $handle
puts "wrote $copy without the reset value of edge_ack"
