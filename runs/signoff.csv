name,figure,value
trn_channel,bench_point_cycles,272
trn_channel,bench_sweep_end_ns,3219
trn_channel,bench_sweep_start_ns,1028
trn_channel,cell_area_um2,4925.69
trn_channel,core_area_um2,21263.4
trn_channel,die_area_um2,22050
trn_channel,excepted_endpoints,0
trn_channel,exceptions,2
trn_channel,hold_slack_ns,0.010844
trn_channel,period_ns,1
trn_channel,power_mw,66.9949
trn_channel,setup_slack_ns,0.037752
trn_channel,synth_cells,27105
trn_channel,timed_endpoints,23712
trn_channel,wire_length_um,276150
trn_channel-eco,bench_point_cycles,272
trn_channel-eco,bench_sweep_end_ns,3219
trn_channel-eco,bench_sweep_start_ns,1028
trn_channel-eco,cell_area_um2,5112.77
trn_channel-eco,core_area_um2,21263.4
trn_channel-eco,die_area_um2,22050
trn_channel-eco,excepted_endpoints,0
trn_channel-eco,exceptions,2
trn_channel-eco,hold_slack_ns,0.001471
trn_channel-eco,period_ns,1
trn_channel-eco,power_mw,67.0178
trn_channel-eco,setup_slack_ns,0.037166
trn_channel-eco,synth_cells,27105
trn_channel-eco,timed_endpoints,23712
trn_channel-eco,wire_length_um,278104
trn_top,bench_point_cycles,272
trn_top,bench_sweep_end_ns,3219
trn_top,bench_sweep_start_ns,1028
trn_top,cell_area_um2,4279.87
trn_top,core_area_um2,199501
trn_top,die_area_um2,202500
trn_top,excepted_endpoints,354
trn_top,exceptions,9
trn_top,hold_slack_ns,0.009029
trn_top,max_delays_ns,1
trn_top,period_ns,1
trn_top,power_mw,288.634
trn_top,setup_slack_ns,0.004897
trn_top,synth_cells,17590
trn_top,timed_endpoints,29446
trn_top,wire_length_um,316123
