name,figure,value
skew_engine,bench_fill_interval_cycles,4
skew_engine,bench_first_requote_cycles,12
skew_engine,bench_last_requote_cycles,15
skew_engine,cell_area_um2,4002.98
skew_engine,core_area_um2,18579.7
skew_engine,die_area_um2,19852.3
skew_engine,excepted_endpoints,376
skew_engine,exceptions,17
skew_engine,hold_slack_ns,0.007132
skew_engine,max_delays_ns,1.06667
skew_engine,period_ns,1.06667
skew_engine,power_mw,42.3982
skew_engine,setup_slack_ns,0.036318
skew_engine,synth_cells,20629
skew_engine,timed_endpoints,22776
skew_engine,wire_length_um,325110
skew_engine_eco,bench_fill_interval_cycles,4
skew_engine_eco,bench_first_requote_cycles,12
skew_engine_eco,bench_last_requote_cycles,15
skew_engine_eco,cell_area_um2,4013.04
skew_engine_eco,core_area_um2,18579.7
skew_engine_eco,die_area_um2,19852.3
skew_engine_eco,excepted_endpoints,396
skew_engine_eco,exceptions,17
skew_engine_eco,hold_slack_ns,0.005742
skew_engine_eco,max_delays_ns,1.06667
skew_engine_eco,period_ns,1.06667
skew_engine_eco,power_mw,42.4128
skew_engine_eco,setup_slack_ns,0.031525
skew_engine_eco,synth_cells,20424
skew_engine_eco,timed_endpoints,22860
skew_engine_eco,wire_length_um,325478
