# The layout's functional constraints for the speed grade: the grade's own constraints, and for the
# repairs alone more setup uncertainty at the peak list's registers, so that the peak-list merge into the
# hand-over register is repaired with 0.60 ns in hand where every other path keeps the flow's 0.36 ns.
# Sign-off's own timing and the hand-off read the grade's constraints without this.
source [file join [file dirname [info script]] func_150.sdc]

set peaklist_clock_pins [get_pins -quiet {u_peaklist.*/CLK}]
if {[llength $peaklist_clock_pins] < 100} {
    error "found [llength $peaklist_clock_pins] clock pins of the peak list's registers, expected its whole list"
}
set_clock_uncertainty -setup 0.46 $peaklist_clock_pins
