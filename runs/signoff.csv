name,figure,value
rid,bench_columns,8
rid,bench_peak_from_ns,118204
rid,bench_peak_to_ns,118286
rid,bench_window_cycles,65536
rid,cell_area_um2,7762.93
rid,core_area_um2,30330.1
rid,die_area_um2,31098.1
rid,excepted_endpoints,5892
rid,exceptions,13
rid,hold_slack_ns,0.008904
rid,max_delays_ns,1.176
rid,pass_cycles,256
rid,period_ns,1.176
rid,power_mw,51.6185
rid,setup_slack_ns,0.035396
rid,synth_cells,44266
rid,timed_endpoints,62948
rid,wire_length_um,329136
