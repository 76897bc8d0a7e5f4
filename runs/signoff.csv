name,figure,value
skew_engine,bench_fill_interval_cycles,4
skew_engine,bench_first_requote_cycles,12
skew_engine,bench_last_requote_cycles,15
skew_engine,cell_area_um2,4141.32
skew_engine,core_area_um2,18579.7
skew_engine,die_area_um2,19852.3
skew_engine,excepted_endpoints,396
skew_engine,exceptions,17
skew_engine,hold_slack_ns,0.004193
skew_engine,max_delays_ns,1.06667
skew_engine,period_ns,1.06667
skew_engine,power_mw,42.9844
skew_engine,setup_slack_ns,0.09745
skew_engine,synth_cells,20552
skew_engine,timed_endpoints,22860
skew_engine,wire_length_um,326662
skew_engine_1000,bench_fill_interval_cycles,4
skew_engine_1000,bench_first_requote_cycles,12
skew_engine_1000,bench_last_requote_cycles,15
skew_engine_1000,cell_area_um2,4141.32
skew_engine_1000,core_area_um2,18579.7
skew_engine_1000,die_area_um2,19852.3
skew_engine_1000,excepted_endpoints,396
skew_engine_1000,exceptions,17
skew_engine_1000,hold_slack_ns,0.004193
skew_engine_1000,max_delays_ns,1
skew_engine_1000,period_ns,1
skew_engine_1000,power_mw,45.6331
skew_engine_1000,setup_slack_ns,0.03078
skew_engine_1000,synth_cells,20552
skew_engine_1000,timed_endpoints,22860
skew_engine_1000,wire_length_um,326662
skew_engine_1000_eco,bench_fill_interval_cycles,4
skew_engine_1000_eco,bench_first_requote_cycles,12
skew_engine_1000_eco,bench_last_requote_cycles,15
skew_engine_1000_eco,cell_area_um2,4141.32
skew_engine_1000_eco,core_area_um2,18579.7
skew_engine_1000_eco,die_area_um2,19852.3
skew_engine_1000_eco,excepted_endpoints,396
skew_engine_1000_eco,exceptions,17
skew_engine_1000_eco,hold_slack_ns,0.004281
skew_engine_1000_eco,max_delays_ns,1
skew_engine_1000_eco,period_ns,1
skew_engine_1000_eco,power_mw,45.6379
skew_engine_1000_eco,setup_slack_ns,0.006247
skew_engine_1000_eco,synth_cells,20731
skew_engine_1000_eco,timed_endpoints,22908
skew_engine_1000_eco,wire_length_um,330308
skew_engine_eco,bench_fill_interval_cycles,4
skew_engine_eco,bench_first_requote_cycles,12
skew_engine_eco,bench_last_requote_cycles,15
skew_engine_eco,cell_area_um2,4141.32
skew_engine_eco,core_area_um2,18579.7
skew_engine_eco,die_area_um2,19852.3
skew_engine_eco,excepted_endpoints,396
skew_engine_eco,exceptions,17
skew_engine_eco,hold_slack_ns,0.004281
skew_engine_eco,max_delays_ns,1.06667
skew_engine_eco,period_ns,1.06667
skew_engine_eco,power_mw,42.989
skew_engine_eco,setup_slack_ns,0.072917
skew_engine_eco,synth_cells,20731
skew_engine_eco,timed_endpoints,22908
skew_engine_eco,wire_length_um,330308
