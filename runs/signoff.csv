name,figure,value
onega_cs,bench_event_interval_cycles,396
onega_cs,bench_event_latency_cycles,928
onega_cs,cell_area_um2,19992.7
onega_cs,core_area_um2,40244.9
onega_cs,die_area_um2,42034.1
onega_cs,excepted_endpoints,134
onega_cs,exceptions,12
onega_cs,hold_slack_ns,0.006525
onega_cs,max_delays_ns,1.111
onega_cs,period_ns,1.111
onega_cs,power_mw,91.8199
onega_cs,setup_slack_ns,0.052283
onega_cs,synth_cells,119766
onega_cs,timed_endpoints,105830
onega_cs,wire_length_um,804097
