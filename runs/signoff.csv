name,figure,value
cyanite_sync,bench_bits_per_kcycle,999.9
cyanite_sync,bench_cycles,49096
cyanite_sync,bench_window_end_ns,337345
cyanite_sync,bench_window_start_ns,37345
cyanite_sync,cell_area_um2,1.07065e+06
cyanite_sync,core_area_um2,2.75606e+06
cyanite_sync,die_area_um2,2.80787e+06
cyanite_sync,excepted_endpoints,856
cyanite_sync,exceptions,22
cyanite_sync,hold_slack_ns,0.050271
cyanite_sync,max_delays_ns,47.142
cyanite_sync,period_ns,7.142
cyanite_sync,power_mw,123.184
cyanite_sync,setup_slack_ns,0.05713
cyanite_sync,synth_cells,40515
cyanite_sync,timed_endpoints,44092
cyanite_sync,wire_length_um,2.66411e+06
cyanite_sync_150,bench_bits_per_kcycle,999.9
cyanite_sync_150,bench_cycles,51951
cyanite_sync_150,bench_window_end_ns,333605
cyanite_sync_150,bench_window_start_ns,33605
cyanite_sync_150,cell_area_um2,1.10263e+06
cyanite_sync_150,core_area_um2,2.75606e+06
cyanite_sync_150,die_area_um2,2.80787e+06
cyanite_sync_150,excepted_endpoints,860
cyanite_sync_150,exceptions,22
cyanite_sync_150,hold_slack_ns,0.051743
cyanite_sync_150,max_delays_ns,46.666
cyanite_sync_150,period_ns,6.666
cyanite_sync_150,power_mw,143.146
cyanite_sync_150,setup_slack_ns,0.069451
cyanite_sync_150,synth_cells,39904
cyanite_sync_150,timed_endpoints,44382
cyanite_sync_150,wire_length_um,3.30986e+06
cyanite_sync_metal,bench_bits_per_kcycle,999.9
cyanite_sync_metal,bench_cycles,49104
cyanite_sync_metal,bench_window_end_ns,337405
cyanite_sync_metal,bench_window_start_ns,37405
cyanite_sync_metal,cell_area_um2,1.07065e+06
cyanite_sync_metal,core_area_um2,2.75606e+06
cyanite_sync_metal,die_area_um2,2.80787e+06
cyanite_sync_metal,excepted_endpoints,856
cyanite_sync_metal,exceptions,22
cyanite_sync_metal,hold_slack_ns,0.050249
cyanite_sync_metal,max_delays_ns,47.142
cyanite_sync_metal,period_ns,7.142
cyanite_sync_metal,power_mw,123.351
cyanite_sync_metal,setup_slack_ns,0.057122
cyanite_sync_metal,synth_cells,40633
cyanite_sync_metal,timed_endpoints,44098
cyanite_sync_metal,wire_length_um,2.67732e+06
cyanite_sync_polarity,bench_bits_per_kcycle,999.9
cyanite_sync_polarity,bench_cycles,49096
cyanite_sync_polarity,bench_window_end_ns,337345
cyanite_sync_polarity,bench_window_start_ns,37345
cyanite_sync_polarity,cell_area_um2,1.08524e+06
cyanite_sync_polarity,core_area_um2,2.75606e+06
cyanite_sync_polarity,die_area_um2,2.80787e+06
cyanite_sync_polarity,excepted_endpoints,856
cyanite_sync_polarity,exceptions,22
cyanite_sync_polarity,hold_slack_ns,0.051779
cyanite_sync_polarity,max_delays_ns,47.142
cyanite_sync_polarity,period_ns,7.142
cyanite_sync_polarity,power_mw,136.016
cyanite_sync_polarity,setup_slack_ns,0.158385
cyanite_sync_polarity,synth_cells,40515
cyanite_sync_polarity,timed_endpoints,44080
cyanite_sync_polarity,wire_length_um,2.61769e+06
