name,figure,value
skew_engine,bench_fill_interval_cycles,4
skew_engine,bench_first_requote_cycles,12
skew_engine,bench_last_requote_cycles,15
skew_engine,cell_area_um2,4024.97
skew_engine,core_area_um2,18893.3
skew_engine,die_area_um2,20176.4
skew_engine,excepted_endpoints,376
skew_engine,exceptions,17
skew_engine,hold_slack_ns,0.001243
skew_engine,max_delays_ns,1.06667
skew_engine,period_ns,1.06667
skew_engine,power_mw,42.191
skew_engine,setup_slack_ns,0.026382
skew_engine,synth_cells,20533
skew_engine,timed_endpoints,22776
skew_engine,wire_length_um,301879
