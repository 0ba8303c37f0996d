name,figure,value
btt_top,bench_fit_cycles,16512
btt_top,bench_idle_end_ns,84734
btt_top,bench_idle_start_ns,7320
btt_top,bench_sweep_end_ns,2.33836e+06
btt_top,bench_sweep_start_ns,2.23183e+06
btt_top,cell_area_um2,2.56708e+06
btt_top,core_area_um2,6.44571e+06
btt_top,die_area_um2,6.66997e+06
btt_top,excepted_endpoints,24969
btt_top,exceptions,27
btt_top,hold_slack_ns,-0.282048
btt_top,max_delays_ns,66.4516
btt_top,period_ns,6.4516
btt_top,power_mw,206.948
btt_top,setup_slack_ns,0.116491
btt_top,synth_cells,116746
btt_top,timed_endpoints,193274
btt_top,wire_length_um,9.38879e+06
