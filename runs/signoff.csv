name,figure,value
rid,bench_columns,8
rid,bench_peak_from_ns,118204
rid,bench_peak_to_ns,118286
rid,bench_window_cycles,65536
rid,cell_area_um2,7862.41
rid,core_area_um2,30330.1
rid,die_area_um2,31098.1
rid,excepted_endpoints,5892
rid,exceptions,13
rid,hold_slack_ns,0.005879
rid,max_delays_ns,1.176
rid,pass_cycles,256
rid,period_ns,1.176
rid,power_mw,51.7311
rid,setup_slack_ns,0.045487
rid,synth_cells,44536
rid,timed_endpoints,62948
rid,wire_length_um,332813
rid16,bench_columns,16
rid16,bench_peak_from_ns,60626.9
rid16,bench_peak_to_ns,60803.3
rid16,bench_window_cycles,32896
rid16,cell_area_um2,10685.2
rid16,columns,16
rid16,core_area_um2,35664.7
rid16,die_area_um2,36497.1
rid16,excepted_endpoints,5892
rid16,exceptions,13
rid16,hold_slack_ns,0.005487
rid16,max_delays_ns,1.176
rid16,pass_cycles,257
rid16,period_ns,1.176
rid16,power_mw,61.654
rid16,setup_slack_ns,0.029738
rid16,synth_cells,61033
rid16,timed_endpoints,82568
rid16,wire_length_um,407677
rid_950mhz,bench_columns,8
rid_950mhz,bench_peak_from_ns,105560
rid_950mhz,bench_peak_to_ns,105634
rid_950mhz,bench_window_cycles,65536
rid_950mhz,cell_area_um2,7975.68
rid_950mhz,columns,8
rid_950mhz,core_area_um2,30553.1
rid_950mhz,die_area_um2,31323.8
rid_950mhz,excepted_endpoints,5892
rid_950mhz,exceptions,13
rid_950mhz,hold_slack_ns,0.00664
rid_950mhz,max_delays_ns,1.052
rid_950mhz,pass_cycles,256
rid_950mhz,period_ns,1.052
rid_950mhz,power_mw,58.2424
rid_950mhz,setup_slack_ns,0.025057
rid_950mhz,synth_cells,43432
rid_950mhz,timed_endpoints,62954
rid_950mhz,wire_length_um,340435
rid_eco1,bench_columns,8
rid_eco1,bench_peak_from_ns,118204
rid_eco1,bench_peak_to_ns,118286
rid_eco1,bench_window_cycles,65536
rid_eco1,cell_area_um2,7911.46
rid_eco1,core_area_um2,30330.1
rid_eco1,die_area_um2,31098.1
rid_eco1,excepted_endpoints,5892
rid_eco1,exceptions,13
rid_eco1,hold_slack_ns,0.007789
rid_eco1,max_delays_ns,1.176
rid_eco1,pass_cycles,256
rid_eco1,period_ns,1.176
rid_eco1,power_mw,51.5935
rid_eco1,setup_slack_ns,0.042608
rid_eco1,synth_cells,44050
rid_eco1,timed_endpoints,62951
rid_eco1,wire_length_um,332320
rid_lp,bench_columns,8
rid_lp,bench_peak_from_ns,118204
rid_lp,bench_peak_to_ns,118286
rid_lp,bench_window_cycles,65536
rid_lp,cell_area_um2,7702.66
rid_lp,columns,8
rid_lp,core_area_um2,30330.1
rid_lp,die_area_um2,31098.1
rid_lp,excepted_endpoints,5892
rid_lp,exceptions,13
rid_lp,hold_slack_ns,0.00674
rid_lp,max_delays_ns,1.176
rid_lp,pass_cycles,256
rid_lp,period_ns,1.176
rid_lp,power_mw,32.8464
rid_lp,setup_slack_ns,0.023007
rid_lp,synth_cells,36632
rid_lp,timed_endpoints,63968
rid_lp,wire_length_um,347356
