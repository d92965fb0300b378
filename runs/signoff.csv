name,figure,value
onega_cs,bench_event_interval_cycles,396
onega_cs,bench_event_latency_cycles,928
onega_cs,cell_area_um2,20801.8
onega_cs,core_area_um2,40244.9
onega_cs,die_area_um2,42034.1
onega_cs,excepted_endpoints,134
onega_cs,exceptions,12
onega_cs,hold_slack_ns,0.008401
onega_cs,max_delays_ns,1.111
onega_cs,period_ns,1.111
onega_cs,power_mw,69.8833
onega_cs,setup_slack_ns,0.097766
onega_cs,synth_cells,110402
onega_cs,timed_endpoints,106742
onega_cs,wire_length_um,822503
onega_cs-eco,bench_event_interval_cycles,396
onega_cs-eco,bench_event_latency_cycles,928
onega_cs-eco,cell_area_um2,20810.3
onega_cs-eco,core_area_um2,40244.9
onega_cs-eco,die_area_um2,42034.1
onega_cs-eco,eco_cells,134
onega_cs-eco,excepted_endpoints,134
onega_cs-eco,exceptions,12
onega_cs-eco,hold_slack_ns,0.008439
onega_cs-eco,max_delays_ns,1.111
onega_cs-eco,period_ns,1.111
onega_cs-eco,power_mw,69.7739
onega_cs-eco,setup_slack_ns,0.077481
onega_cs-eco,synth_cells,110592
onega_cs-eco,timed_endpoints,106750
onega_cs-eco,wire_length_um,825331
