name,figure,value
cfr_slice,bench_cycles,8596
cfr_slice,bench_samples_per_kcycle,800
cfr_slice,cell_area_um2,10459.2
cfr_slice,core_area_um2,20323.4
cfr_slice,die_area_um2,21006.4
cfr_slice,excepted_endpoints,1384
cfr_slice,exceptions,18
cfr_slice,hold_slack_ns,0.005143
cfr_slice,max_delays_ns,10.8138
cfr_slice,period_ns,0.8138
cfr_slice,power_mw,58.8173
cfr_slice,setup_slack_ns,0.001264
cfr_slice,synth_cells,72172
cfr_slice,timed_endpoints,29060
cfr_slice,wire_length_um,328371
cfr_top,bench_cycles,9223
cfr_top,bench_pulses_per_kperiod,60.6
cfr_top,bench_samples_per_kcycle,6400
cfr_top,cell_area_um2,5071.65
cfr_top,core_area_um2,271258
cfr_top,die_area_um2,273811
cfr_top,excepted_endpoints,930
cfr_top,exceptions,18
cfr_top,hold_slack_ns,0.011824
cfr_top,max_delays_ns,12.4414
cfr_top,period_ns,0.8138
cfr_top,power_mw,488.415
cfr_top,setup_slack_ns,0.018694
cfr_top,synth_cells,23851
cfr_top,timed_endpoints,24104
cfr_top,wire_length_um,724398
