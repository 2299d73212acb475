# LIBRARIES AND DESIGN
# One corner a session: with several corners loaded, the fast model took the slow clock-to-output.
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(FINAL)/$::env(TOP).def

# The abstract is written before extraction, which drops the router's patches from the database.
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

# CONSTRAINTS AND PARASITICS
# The model leaves out the input driver and the derates: the driver's delay would be counted into every
# arc, and the top applies its own derates.
set sdc_file [open $::env(SDC)]
set model_sdc [file rootname $::env(VIEW_LIB)].sdc
set model_file [open $model_sdc w]
foreach line [split [read $sdc_file] \n] {
    if {![regexp {^(set_driving_cell|set_timing_derate)} $line]} {
        puts $model_file $line
    }
}
close $sdc_file
close $model_file

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# Each corner's own extraction: max RC at the slow corner, min RC at the fast one, as sign-off times them.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEW_SPEF)
read_spef $::env(VIEW_SPEF)
report_parasitic_annotation -report_unannotated

# VIEWS
write_timing_model -library_name $::env(TOP)_$::env(CORNER) -cell_name $::env(TOP) $::env(VIEW_LIB)
file delete $model_sdc
