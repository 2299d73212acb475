name,figure,value
dundee_pur,bench_crossing_cycles,256
dundee_pur,bench_latency_cycles,560
dundee_pur,cell_area_um2,749249
dundee_pur,core_area_um2,2.79503e+06
dundee_pur,die_area_um2,2.94e+06
dundee_pur,excepted_endpoints,8792
dundee_pur,exceptions,12
dundee_pur,hold_slack_ns,0.058438
dundee_pur,max_delays_ns,47.2727
dundee_pur,period_ns,7.2727
dundee_pur,power_mw,49.3606
dundee_pur,setup_slack_ns,0.9241
dundee_pur,synth_cells,37028
dundee_pur,timed_endpoints,33380
dundee_pur,wire_length_um,2.4643e+06
