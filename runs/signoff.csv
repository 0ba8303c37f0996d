name,figure,value
btt_top,bench_fit_cycles,16512
btt_top,bench_idle_end_ns,84934
btt_top,bench_idle_start_ns,7520
btt_top,bench_sweep_end_ns,2.34842e+06
btt_top,bench_sweep_start_ns,2.24189e+06
btt_top,cell_area_um2,2.57548e+06
btt_top,core_area_um2,6.14164e+06
btt_top,die_area_um2,6.58684e+06
btt_top,excepted_endpoints,25561
btt_top,exceptions,27
btt_top,hold_slack_ns,0.05302
btt_top,max_delays_ns,66.4516
btt_top,period_ns,6.4516
btt_top,power_mw,193.964
btt_top,setup_slack_ns,0.014736
btt_top,synth_cells,116666
btt_top,timed_endpoints,196350
btt_top,wire_length_um,9.52584e+06
