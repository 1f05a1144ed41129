name,figure,value
scorodite_rsu,bench_bist_parallel_end_ns,963812
scorodite_rsu,bench_bist_start_ns,942497
scorodite_rsu,bench_cycles_per_set,12.0007
scorodite_rsu,bench_dropped_sets,0
scorodite_rsu,cell_area_um2,1.35654e+06
scorodite_rsu,core_area_um2,3.4027e+06
scorodite_rsu,die_area_um2,6.60696e+06
scorodite_rsu,excepted_endpoints,43244
scorodite_rsu,exceptions,30
scorodite_rsu,hold_slack_ns,0.062438
scorodite_rsu,max_delays_ns,8.333
scorodite_rsu,multicycles,7
scorodite_rsu,period_ns,8.333
scorodite_rsu,power_mw,134.533
scorodite_rsu,setup_slack_ns,0
scorodite_rsu,synth_cells,69088
scorodite_rsu,timed_endpoints,123622
scorodite_rsu,wire_length_um,3.93304e+06
