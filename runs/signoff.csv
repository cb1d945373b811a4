name,figure,value
wl_port,bench_log_words_per_kcycle,2000
wl_port,bench_port_events_per_kcycle,1000
wl_port,cell_area_um2,8707.41
wl_port,core_area_um2,12947
wl_port,die_area_um2,13474.3
wl_port,excepted_endpoints,2519
wl_port,exceptions,28
wl_port,hold_slack_ns,-0.031199
wl_port,max_delays_ns,0.85
wl_port,period_ns,1.111
wl_port,power_mw,11.5496
wl_port,setup_slack_ns,-0.288447
wl_port,synth_cells,50956
wl_port,timed_endpoints,43240
wl_port,wire_length_um,402228
