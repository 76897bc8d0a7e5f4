name,figure,value
skew_engine,bench_fill_interval_cycles,4
skew_engine,bench_first_requote_cycles,12
skew_engine,bench_last_requote_cycles,15
skew_engine,cell_area_um2,4134.44
skew_engine,core_area_um2,18579.7
skew_engine,die_area_um2,19852.3
skew_engine,excepted_endpoints,400
skew_engine,exceptions,17
skew_engine,hold_slack_ns,0.004002
skew_engine,max_delays_ns,1.06667
skew_engine,period_ns,1.06667
skew_engine,power_mw,42.768
skew_engine,setup_slack_ns,0.100396
skew_engine,synth_cells,20971
skew_engine,timed_endpoints,22924
skew_engine,wire_length_um,330789
skew_engine_1000,bench_fill_interval_cycles,4
skew_engine_1000,bench_first_requote_cycles,12
skew_engine_1000,bench_last_requote_cycles,15
skew_engine_1000,cell_area_um2,4134.44
skew_engine_1000,core_area_um2,18579.7
skew_engine_1000,die_area_um2,19852.3
skew_engine_1000,excepted_endpoints,400
skew_engine_1000,exceptions,17
skew_engine_1000,hold_slack_ns,0.004002
skew_engine_1000,max_delays_ns,1
skew_engine_1000,period_ns,1
skew_engine_1000,power_mw,45.4015
skew_engine_1000,setup_slack_ns,0.033726
skew_engine_1000,synth_cells,20971
skew_engine_1000,timed_endpoints,22924
skew_engine_1000,wire_length_um,330789
skew_engine_compact,bench_fill_interval_cycles,4
skew_engine_compact,bench_first_requote_cycles,12
skew_engine_compact,bench_last_requote_cycles,15
skew_engine_compact,cell_area_um2,4031.84
skew_engine_compact,core_area_um2,15779.2
skew_engine_compact,die_area_um2,16953.8
skew_engine_compact,excepted_endpoints,400
skew_engine_compact,exceptions,17
skew_engine_compact,hold_slack_ns,0.005651
skew_engine_compact,max_delays_ns,1.06667
skew_engine_compact,period_ns,1.06667
skew_engine_compact,power_mw,42.6869
skew_engine_compact,setup_slack_ns,0.111232
skew_engine_compact,synth_cells,20971
skew_engine_compact,timed_endpoints,22924
skew_engine_compact,wire_length_um,315924
skew_engine_compact_1000,bench_fill_interval_cycles,4
skew_engine_compact_1000,bench_first_requote_cycles,12
skew_engine_compact_1000,bench_last_requote_cycles,15
skew_engine_compact_1000,cell_area_um2,4031.84
skew_engine_compact_1000,core_area_um2,15779.2
skew_engine_compact_1000,die_area_um2,16953.8
skew_engine_compact_1000,excepted_endpoints,400
skew_engine_compact_1000,exceptions,17
skew_engine_compact_1000,hold_slack_ns,0.005651
skew_engine_compact_1000,max_delays_ns,1
skew_engine_compact_1000,period_ns,1
skew_engine_compact_1000,power_mw,45.3278
skew_engine_compact_1000,setup_slack_ns,0.044562
skew_engine_compact_1000,synth_cells,20971
skew_engine_compact_1000,timed_endpoints,22924
skew_engine_compact_1000,wire_length_um,315924
