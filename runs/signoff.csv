name,figure,value
dundee_pur,bench_crossing_cycles,256
dundee_pur,bench_latency_cycles,560
dundee_pur,cell_area_um2,768876
dundee_pur,core_area_um2,2.79503e+06
dundee_pur,die_area_um2,2.94e+06
dundee_pur,excepted_endpoints,8804
dundee_pur,exceptions,12
dundee_pur,hold_slack_ns,0.069744
dundee_pur,max_delays_ns,47.2727
dundee_pur,period_ns,7.2727
dundee_pur,power_mw,49.9714
dundee_pur,setup_slack_ns,0.817294
dundee_pur,synth_cells,37131
dundee_pur,timed_endpoints,33399
dundee_pur,wire_length_um,2.51389e+06
dundee_pur_150,bench_crossing_cycles,256
dundee_pur_150,bench_latency_cycles,560
dundee_pur_150,cell_area_um2,797146
dundee_pur_150,core_area_um2,2.79503e+06
dundee_pur_150,die_area_um2,2.94e+06
dundee_pur_150,excepted_endpoints,8810
dundee_pur_150,exceptions,12
dundee_pur_150,hold_slack_ns,0.062844
dundee_pur_150,max_delays_ns,46.6667
dundee_pur_150,period_ns,6.6667
dundee_pur_150,power_mw,54.6307
dundee_pur_150,setup_slack_ns,0.734574
dundee_pur_150,synth_cells,37871
dundee_pur_150,timed_endpoints,33411
dundee_pur_150,wire_length_um,2.5499e+06
dundee_pur_150c,bench_crossing_cycles,256
dundee_pur_150c,bench_latency_cycles,560
dundee_pur_150c,cell_area_um2,837142
dundee_pur_150c,core_area_um2,2.42586e+06
dundee_pur_150c,die_area_um2,2.5663e+06
dundee_pur_150c,excepted_endpoints,9354
dundee_pur_150c,exceptions,12
dundee_pur_150c,hold_slack_ns,0.055445
dundee_pur_150c,max_delays_ns,46.6667
dundee_pur_150c,period_ns,6.6667
dundee_pur_150c,power_mw,34.7682
dundee_pur_150c,setup_slack_ns,0.707827
dundee_pur_150c,synth_cells,39732
dundee_pur_150c,timed_endpoints,35195
dundee_pur_150c,wire_length_um,2.69445e+06
dundee_pur_150lp,bench_crossing_cycles,256
dundee_pur_150lp,bench_latency_cycles,560
dundee_pur_150lp,cell_area_um2,837351
dundee_pur_150lp,core_area_um2,2.79503e+06
dundee_pur_150lp,die_area_um2,2.94e+06
dundee_pur_150lp,excepted_endpoints,9354
dundee_pur_150lp,exceptions,12
dundee_pur_150lp,hold_slack_ns,0.058701
dundee_pur_150lp,max_delays_ns,46.6667
dundee_pur_150lp,period_ns,6.6667
dundee_pur_150lp,power_mw,34.4767
dundee_pur_150lp,setup_slack_ns,0.433959
dundee_pur_150lp,synth_cells,39732
dundee_pur_150lp,timed_endpoints,35195
dundee_pur_150lp,wire_length_um,2.67817e+06
dundee_pur_eco,bench_crossing_cycles,256
dundee_pur_eco,bench_latency_cycles,560
dundee_pur_eco,cell_area_um2,791967
dundee_pur_eco,core_area_um2,2.79503e+06
dundee_pur_eco,die_area_um2,2.94e+06
dundee_pur_eco,excepted_endpoints,8804
dundee_pur_eco,exceptions,12
dundee_pur_eco,hold_slack_ns,0.082851
dundee_pur_eco,max_delays_ns,47.2727
dundee_pur_eco,period_ns,7.2727
dundee_pur_eco,power_mw,50.3936
dundee_pur_eco,setup_slack_ns,0.908294
dundee_pur_eco,synth_cells,37891
dundee_pur_eco,timed_endpoints,33399
dundee_pur_eco,wire_length_um,2.54693e+06
dundee_pur_rev1,bench_crossing_cycles,256
dundee_pur_rev1,bench_latency_cycles,560
dundee_pur_rev1,cell_area_um2,795750
dundee_pur_rev1,core_area_um2,2.79503e+06
dundee_pur_rev1,die_area_um2,2.94e+06
dundee_pur_rev1,excepted_endpoints,8810
dundee_pur_rev1,exceptions,12
dundee_pur_rev1,hold_slack_ns,0.004315
dundee_pur_rev1,max_delays_ns,47.2727
dundee_pur_rev1,period_ns,7.2727
dundee_pur_rev1,power_mw,50.0041
dundee_pur_rev1,setup_slack_ns,0.915241
dundee_pur_rev1,synth_cells,38838
dundee_pur_rev1,timed_endpoints,33411
dundee_pur_rev1,wire_length_um,2.49462e+06
