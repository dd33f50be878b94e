name,figure,value
tahoua_rpe,bench_beat_latency_cycles,11
tahoua_rpe,bench_beat_per_kcycle,1000
tahoua_rpe,bench_cycles,5249
tahoua_rpe,bench_due_to_fetch_cycles,5
tahoua_rpe,bench_fetch_per_kcycle,800
tahoua_rpe,bench_insert_per_kcycle,800
tahoua_rpe,cell_area_um2,13288.9
tahoua_rpe,core_area_um2,39410.7
tahoua_rpe,die_area_um2,41155.1
tahoua_rpe,excepted_endpoints,8
tahoua_rpe,exceptions,7
tahoua_rpe,hold_slack_ns,0.001692
tahoua_rpe,max_delays_ns,1.25
tahoua_rpe,period_ns,1.25
tahoua_rpe,power_mw,54.5473
tahoua_rpe,setup_slack_ns,0.131156
tahoua_rpe,synth_cells,71691
tahoua_rpe,timed_endpoints,94550
tahoua_rpe,wire_length_um,622948
tahoua_rpe-1ghz,bench_beat_latency_cycles,11
tahoua_rpe-1ghz,bench_beat_per_kcycle,1000
tahoua_rpe-1ghz,bench_cycles,5249
tahoua_rpe-1ghz,bench_due_to_fetch_cycles,5
tahoua_rpe-1ghz,bench_fetch_per_kcycle,800
tahoua_rpe-1ghz,bench_insert_per_kcycle,800
tahoua_rpe-1ghz,bench_lag_due_to_fetch_cycles,5
tahoua_rpe-1ghz,cell_area_um2,13462
tahoua_rpe-1ghz,core_area_um2,39410.7
tahoua_rpe-1ghz,die_area_um2,41155.1
tahoua_rpe-1ghz,excepted_endpoints,8
tahoua_rpe-1ghz,exceptions,7
tahoua_rpe-1ghz,hold_slack_ns,0.006613
tahoua_rpe-1ghz,max_delays_ns,2.25
tahoua_rpe-1ghz,period_ns,1
tahoua_rpe-1ghz,power_mw,68.1219
tahoua_rpe-1ghz,setup_slack_ns,0.062598
tahoua_rpe-1ghz,synth_cells,73612
tahoua_rpe-1ghz,timed_endpoints,94550
tahoua_rpe-1ghz,wire_length_um,661525
tahoua_rpe-1ghz-lp,bench_beat_latency_cycles,11
tahoua_rpe-1ghz-lp,bench_beat_per_kcycle,1000
tahoua_rpe-1ghz-lp,bench_cycles,5249
tahoua_rpe-1ghz-lp,bench_due_to_fetch_cycles,5
tahoua_rpe-1ghz-lp,bench_fetch_per_kcycle,800
tahoua_rpe-1ghz-lp,bench_insert_per_kcycle,800
tahoua_rpe-1ghz-lp,bench_lag_due_to_fetch_cycles,5
tahoua_rpe-1ghz-lp,cell_area_um2,13583.5
tahoua_rpe-1ghz-lp,core_area_um2,39410.7
tahoua_rpe-1ghz-lp,die_area_um2,41155.1
tahoua_rpe-1ghz-lp,excepted_endpoints,8
tahoua_rpe-1ghz-lp,exceptions,7
tahoua_rpe-1ghz-lp,hold_slack_ns,0.004329
tahoua_rpe-1ghz-lp,max_delays_ns,2.25
tahoua_rpe-1ghz-lp,period_ns,1
tahoua_rpe-1ghz-lp,power_mw,79.1089
tahoua_rpe-1ghz-lp,setup_slack_ns,0.048015
tahoua_rpe-1ghz-lp,synth_cells,73717
tahoua_rpe-1ghz-lp,timed_endpoints,94669
tahoua_rpe-1ghz-lp,wire_length_um,661838
tahoua_rpe-eco11,bench_beat_latency_cycles,11
tahoua_rpe-eco11,bench_beat_per_kcycle,1000
tahoua_rpe-eco11,bench_cycles,5249
tahoua_rpe-eco11,bench_due_to_fetch_cycles,5
tahoua_rpe-eco11,bench_fetch_per_kcycle,800
tahoua_rpe-eco11,bench_insert_per_kcycle,800
tahoua_rpe-eco11,bench_lag_due_to_fetch_cycles,5
tahoua_rpe-eco11,cell_area_um2,13608.6
tahoua_rpe-eco11,core_area_um2,39410.7
tahoua_rpe-eco11,die_area_um2,41155.1
tahoua_rpe-eco11,excepted_endpoints,8
tahoua_rpe-eco11,exceptions,7
tahoua_rpe-eco11,hold_slack_ns,0.002524
tahoua_rpe-eco11,max_delays_ns,1.25
tahoua_rpe-eco11,period_ns,1.25
tahoua_rpe-eco11,power_mw,55.2482
tahoua_rpe-eco11,setup_slack_ns,0.064993
tahoua_rpe-eco11,synth_cells,72517
tahoua_rpe-eco11,timed_endpoints,94550
tahoua_rpe-eco11,wire_length_um,701983
tahoua_rpe-eco14,bench_beat_latency_cycles,11
tahoua_rpe-eco14,bench_beat_per_kcycle,1000
tahoua_rpe-eco14,bench_cycles,5249
tahoua_rpe-eco14,bench_due_to_fetch_cycles,5
tahoua_rpe-eco14,bench_fetch_per_kcycle,800
tahoua_rpe-eco14,bench_insert_per_kcycle,800
tahoua_rpe-eco14,bench_lag_due_to_fetch_cycles,5
tahoua_rpe-eco14,cell_area_um2,13583.5
tahoua_rpe-eco14,core_area_um2,39410.7
tahoua_rpe-eco14,die_area_um2,41155.1
tahoua_rpe-eco14,excepted_endpoints,8
tahoua_rpe-eco14,exceptions,7
tahoua_rpe-eco14,hold_slack_ns,0.004329
tahoua_rpe-eco14,max_delays_ns,2.25
tahoua_rpe-eco14,period_ns,1
tahoua_rpe-eco14,power_mw,79.1113
tahoua_rpe-eco14,setup_slack_ns,0.048028
tahoua_rpe-eco14,synth_cells,73747
tahoua_rpe-eco14,timed_endpoints,94669
tahoua_rpe-eco14,wire_length_um,661984
tahoua_rpe-rel15,bench_beat_latency_cycles,11
tahoua_rpe-rel15,bench_beat_per_kcycle,1000
tahoua_rpe-rel15,bench_cycles,5255
tahoua_rpe-rel15,bench_due_to_fetch_cycles,5
tahoua_rpe-rel15,bench_fetch_per_kcycle,800
tahoua_rpe-rel15,bench_insert_per_kcycle,800
tahoua_rpe-rel15,bench_lag_due_to_fetch_cycles,5
tahoua_rpe-rel15,bench_rate_window_end_ns,2830
tahoua_rpe-rel15,bench_rate_window_start_ns,1830
tahoua_rpe-rel15,cell_area_um2,13561.3
tahoua_rpe-rel15,core_area_um2,39410.7
tahoua_rpe-rel15,die_area_um2,41155.1
tahoua_rpe-rel15,excepted_endpoints,8
tahoua_rpe-rel15,exceptions,7
tahoua_rpe-rel15,hold_slack_ns,0.004244
tahoua_rpe-rel15,max_delays_ns,2.25
tahoua_rpe-rel15,period_ns,1
tahoua_rpe-rel15,power_mw,78.5637
tahoua_rpe-rel15,setup_slack_ns,0.048775
tahoua_rpe-rel15,synth_cells,71816
tahoua_rpe-rel15,timed_endpoints,94679
tahoua_rpe-rel15,wire_length_um,662362
