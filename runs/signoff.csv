name,figure,value
tahoua_rpe,bench_beat_latency_cycles,11
tahoua_rpe,bench_beat_per_kcycle,1000
tahoua_rpe,bench_cycles,5249
tahoua_rpe,bench_due_to_fetch_cycles,5
tahoua_rpe,bench_fetch_per_kcycle,800
tahoua_rpe,bench_insert_per_kcycle,800
tahoua_rpe,cell_area_um2,13180.7
tahoua_rpe,core_area_um2,39410.7
tahoua_rpe,die_area_um2,41155.1
tahoua_rpe,hold_slack_ns,0.005654
tahoua_rpe,period_ns,1.25
tahoua_rpe,power_mw,54.6567
tahoua_rpe,setup_slack_ns,0.074212
tahoua_rpe,synth_cells,71370
tahoua_rpe,wire_length_um,617234
