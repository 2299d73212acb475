# Worst setup slack of the plan's path classes on a placed database, with placement parasitics, ideal
# clocks and the constraints of MODE_SDC at the slow corner. Run in the layout tool with IN_DB, MODE_SDC,
# SLOW_LIBS and PLATFORM_DIR (whose setRC.tcl gives the wires).
foreach name {IN_DB MODE_SDC SLOW_LIBS PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "CLASS SLACK FAIL: $name is not set"
        exit 1
    }
}
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(IN_DB)
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set classes {
    "peak-list merge into the hand-over register" {u_peaklist.list_peaks*/D}
    "peak-list sort and list" {u_peaklist.*/D}
    "matcher" {u_matcher.*/D}
    "macro read capture" {u_bank*.u_copy*.read_data*/D}
    "macro inputs" {u_bank*.u_copy*.u_ram/A_* u_bank*.u_copy*.u_ram/B_*}
    "bank occupancy bits" {u_bank*.occupied*/D}
}

# The occupancy bits are the low-power level's alone.
set optional {"bank occupancy bits"}
foreach {label pattern} $classes {
    set pins [get_pins -quiet $pattern]
    if {![llength $pins] && $label in $optional} {
        puts [format "%-45s not in this design" $label]
        continue
    }
    if {![llength $pins]} {
        puts "CLASS SLACK FAIL: $label matches no pin ($pattern)"
        exit 1
    }
    set path [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1] 0]
    puts [format "%-45s %7.3f ns  %s" $label [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
puts "CLASS SLACK DONE"
