name,figure,value
wl_port,bench_log_words_per_kcycle,2000
wl_port,bench_port_events_per_kcycle,1000
wl_port,cell_area_um2,8914.78
wl_port,core_area_um2,12601.8
wl_port,die_area_um2,13122
wl_port,excepted_endpoints,2519
wl_port,exceptions,28
wl_port,hold_slack_ns,0.000156
wl_port,max_delays_ns,0.85
wl_port,period_ns,1.111
wl_port,power_mw,11.4417
wl_port,setup_slack_ns,0.004488
wl_port,synth_cells,50697
wl_port,timed_endpoints,42624
wl_port,wire_length_um,416719
wl_top,bench_log_words_per_kcycle,2000
wl_top,bench_port_events_per_kcycle,1000
wl_top,cell_area_um2,8901.88
wl_top,core_area_um2,205194
wl_top,die_area_um2,207339
wl_top,excepted_endpoints,1964
wl_top,exceptions,25
wl_top,hold_slack_ns,-0.2131
wl_top,max_delays_ns,1.5
wl_top,period_ns,1.111
wl_top,power_mw,192.125
wl_top,setup_slack_ns,-0.501858
wl_top,synth_cells,24012
wl_top,timed_endpoints,42604
wl_top,wire_length_um,1.94677e+06
