# STAGE REPORTS
proc report_stage {stage} {
    set reports $::env(REPORTS)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # SLACK BY SCENE AND GROUP
    set file [open $reports/${stage}_slack.rpt w]
    foreach scene $::scenes {
        foreach {side word} {max setup min hold} {
            foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
                set clock [get_property $path endpoint_clock]
                set clock [expr {$clock eq "" ? "-" : [get_name $clock]}]
                puts $file [format "%-10s %-5s %-8s %8.3f  %s" $scene $word $clock [get_property $path slack] \
                    [get_full_name [get_property $path endpoint]]]
            }
        }
    }
    close $file
    set setup [lindex [find_timing_paths -path_delay max -scenes func_slow -sort_by_slack] 0]
    set hold [lindex [find_timing_paths -path_delay min -sort_by_slack] 0]
    with_output_to_variable tns [list report_tns -max]

    report_checks -path_delay max -scenes func_slow -group_path_count 5 -fields {slew capacitance fanout} \
        -digits 3 > $reports/${stage}_setup_paths.rpt
    report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
        > $reports/${stage}_hold_paths.rpt
    report_checks -path_delay max -scenes func_slow -slack_max 0.36 -group_path_count 1000 -format end \
        > $reports/${stage}_margin.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt

    # Macro reads and writes, as the timing plan names them
    set macros [get_cells -filter "ref_name == $::env(SRAM)"]
    set named $reports/${stage}_macro_paths.rpt
    report_checks -path_delay max -scenes func_slow -format end -group_path_count 5 \
        -through [get_pins -of_objects $macros -filter "direction == output"] > $named
    report_checks -path_delay max -scenes func_slow -format end -group_path_count 5 \
        -to [get_pins -of_objects $macros -filter "direction == input"] >> $named
    report_checks -path_delay min -format end -group_path_count 5 \
        -to [get_pins -of_objects $macros -filter "direction == input"] >> $named

    # CLOCKS
    # Sign-off holds the registers on port paths to within 0.5 ns of their clock's mean arrival (0.75 ns for
    # the register clock), at every corner.
    set clock_report $reports/${stage}_clocks.rpt
    report_clock_skew > $clock_report
    report_clock_latency >> $clock_report
    set outside [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_name $port}] \
        {^(clk_core|clk_reg|scan_en|test_mode)$}]
    set at_ports {}
    foreach cell [concat [get_fanout -from [get_ports $outside] -endpoints_only -only_cells] \
            [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
        dict set at_ports [get_full_name $cell] 1
    }
    set file [open $clock_report a]
    puts $file [format "\n%-9s %-10s %6s %8s %8s %8s  %s" clock scene sinks mean_ns spread_ns port_ns \
        "farthest port register"]
    foreach clock {clk_core clk_reg} {
        foreach scene {func_slow func_fast} {
            set arrivals {}
            foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
                set cell [get_cells -of_objects $pin]
                if {[get_property $cell is_macro]} continue
                with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
                if {[regexp "\\($clock \\^\\) r (\[0-9.-\]+):(\[0-9.-\]+)" $text -> early late]} {
                    dict set arrivals [get_full_name $cell] [expr {($early + $late) / 2}]
                }
            }
            set times [dict values $arrivals]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set worst 0.0
            set farthest ""
            dict for {cell time} $arrivals {
                if {[dict exists $at_ports $cell] && abs($time - $mean) > $worst} {
                    set worst [expr {abs($time - $mean)}]
                    set farthest $cell
                }
            }
            puts $file [format "%-9s %-10s %6d %8.3f %8.3f %8.3f  %s" $clock $scene [llength $times] $mean \
                [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $worst $farthest]
        }
    }
    close $file

    # AREA
    # Hold buffers are the repair's own cells named hold*; their area is recorded for the kit update.
    set area 0.0
    set hold_area 0.0
    set hold_count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        set cell_area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        set area [expr {$area + $cell_area}]
        if {[string match hold* [$inst getName]]} {
            set hold_area [expr {$hold_area + $cell_area}]
            incr hold_count
        }
    }

    # The run table's figures: functional setup at the slow corner, hold in every scene, cell area without
    # fill
    set file [open $reports/${stage}_summary.txt w]
    set line "stage %s wns_ns %.3f tns_ns %.3f hold_ns %.3f area_um2 %.0f hold_buffers %d hold_area_um2 %.0f"
    puts $file [format $line $stage [get_property $setup slack] [lindex $tns end] [get_property $hold slack] $area \
        $hold_count $hold_area]
    close $file
}
