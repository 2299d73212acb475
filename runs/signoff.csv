name,figure,value
dundee_pur,bench_crossing_cycles,256
dundee_pur,bench_latency_cycles,560
dundee_pur,cell_area_um2,769454
dundee_pur,core_area_um2,2.79503e+06
dundee_pur,die_area_um2,2.94e+06
dundee_pur,excepted_endpoints,8792
dundee_pur,exceptions,12
dundee_pur,hold_slack_ns,0.074005
dundee_pur,max_delays_ns,47.2727
dundee_pur,period_ns,7.2727
dundee_pur,power_mw,50.0238
dundee_pur,setup_slack_ns,0.859529
dundee_pur,synth_cells,37028
dundee_pur,timed_endpoints,33380
dundee_pur,wire_length_um,2.50796e+06
dundee_pur_150,bench_crossing_cycles,256
dundee_pur_150,bench_latency_cycles,560
dundee_pur_150,cell_area_um2,802077
dundee_pur_150,core_area_um2,2.79503e+06
dundee_pur_150,die_area_um2,2.94e+06
dundee_pur_150,excepted_endpoints,8798
dundee_pur_150,exceptions,12
dundee_pur_150,hold_slack_ns,0.072443
dundee_pur_150,max_delays_ns,46.6667
dundee_pur_150,period_ns,6.6667
dundee_pur_150,power_mw,56.552
dundee_pur_150,setup_slack_ns,0.429925
dundee_pur_150,synth_cells,37794
dundee_pur_150,timed_endpoints,33392
dundee_pur_150,wire_length_um,2.56587e+06
dundee_pur_150c,bench_crossing_cycles,256
dundee_pur_150c,bench_latency_cycles,560
dundee_pur_150c,cell_area_um2,836660
dundee_pur_150c,core_area_um2,2.42586e+06
dundee_pur_150c,die_area_um2,2.5663e+06
dundee_pur_150c,excepted_endpoints,9342
dundee_pur_150c,exceptions,12
dundee_pur_150c,hold_slack_ns,0.078067
dundee_pur_150c,max_delays_ns,46.6667
dundee_pur_150c,period_ns,6.6667
dundee_pur_150c,power_mw,34.6777
dundee_pur_150c,setup_slack_ns,0.445984
dundee_pur_150c,synth_cells,39664
dundee_pur_150c,timed_endpoints,35176
dundee_pur_150c,wire_length_um,2.67292e+06
dundee_pur_150lp,bench_crossing_cycles,256
dundee_pur_150lp,bench_latency_cycles,560
dundee_pur_150lp,cell_area_um2,842058
dundee_pur_150lp,core_area_um2,2.79503e+06
dundee_pur_150lp,die_area_um2,2.94e+06
dundee_pur_150lp,excepted_endpoints,9342
dundee_pur_150lp,exceptions,12
dundee_pur_150lp,hold_slack_ns,0.075585
dundee_pur_150lp,max_delays_ns,46.6667
dundee_pur_150lp,period_ns,6.6667
dundee_pur_150lp,power_mw,35.9277
dundee_pur_150lp,setup_slack_ns,0.556316
dundee_pur_150lp,synth_cells,39664
dundee_pur_150lp,timed_endpoints,35176
dundee_pur_150lp,wire_length_um,2.66754e+06
dundee_pur_eco,bench_crossing_cycles,256
dundee_pur_eco,bench_latency_cycles,560
dundee_pur_eco,cell_area_um2,791842
dundee_pur_eco,core_area_um2,2.79503e+06
dundee_pur_eco,die_area_um2,2.94e+06
dundee_pur_eco,excepted_endpoints,8792
dundee_pur_eco,exceptions,12
dundee_pur_eco,hold_slack_ns,0.068763
dundee_pur_eco,max_delays_ns,47.2727
dundee_pur_eco,period_ns,7.2727
dundee_pur_eco,power_mw,50.4253
dundee_pur_eco,setup_slack_ns,0.770286
dundee_pur_eco,synth_cells,37902
dundee_pur_eco,timed_endpoints,33380
dundee_pur_eco,wire_length_um,2.5354e+06
dundee_pur_rev1,bench_crossing_cycles,256
dundee_pur_rev1,bench_latency_cycles,560
dundee_pur_rev1,cell_area_um2,791842
dundee_pur_rev1,core_area_um2,2.79503e+06
dundee_pur_rev1,die_area_um2,2.94e+06
dundee_pur_rev1,excepted_endpoints,8798
dundee_pur_rev1,exceptions,12
dundee_pur_rev1,hold_slack_ns,0.068763
dundee_pur_rev1,max_delays_ns,47.2727
dundee_pur_rev1,period_ns,7.2727
dundee_pur_rev1,power_mw,50.4423
dundee_pur_rev1,setup_slack_ns,0.769333
dundee_pur_rev1,synth_cells,37979
dundee_pur_rev1,timed_endpoints,33388
dundee_pur_rev1,wire_length_um,2.5403e+06
