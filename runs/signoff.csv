name,figure,value
btt_top,bench_fit_cycles,16451
btt_top,bench_idle_end_ns,84934
btt_top,bench_idle_start_ns,7520
btt_top,bench_sweep_end_ns,2.3485e+06
btt_top,bench_sweep_start_ns,2.24236e+06
btt_top,cell_area_um2,2.79755e+06
btt_top,core_area_um2,6.53733e+06
btt_top,die_area_um2,6.99629e+06
btt_top,excepted_endpoints,48808
btt_top,exceptions,28
btt_top,hold_slack_ns,0.058885
btt_top,max_delays_ns,66.4516
btt_top,period_ns,6.4516
btt_top,power_mw,185.883
btt_top,setup_slack_ns,0.090736
btt_top,synth_cells,141316
btt_top,timed_endpoints,212302
btt_top,wire_length_um,9.64954e+06
btt_top_eco,bench_fit_cycles,16450
btt_top_eco,bench_idle_end_ns,84934
btt_top_eco,bench_idle_start_ns,7520
btt_top_eco,bench_sweep_end_ns,2.34849e+06
btt_top_eco,bench_sweep_start_ns,2.24236e+06
btt_top_eco,cell_area_um2,2.67412e+06
btt_top_eco,core_area_um2,6.14164e+06
btt_top_eco,die_area_um2,6.58684e+06
btt_top_eco,excepted_endpoints,47659
btt_top_eco,exceptions,28
btt_top_eco,hold_slack_ns,0.024344
btt_top_eco,max_delays_ns,66.4516
btt_top_eco,period_ns,6.4516
btt_top_eco,power_mw,180.697
btt_top_eco,setup_slack_ns,0.064738
btt_top_eco,synth_cells,136580
btt_top_eco,timed_endpoints,203790
btt_top_eco,wire_length_um,9.05093e+06
btt_top_spares,bench_fit_cycles,16450
btt_top_spares,bench_idle_end_ns,84934
btt_top_spares,bench_idle_start_ns,7520
btt_top_spares,bench_sweep_end_ns,2.34849e+06
btt_top_spares,bench_sweep_start_ns,2.24236e+06
btt_top_spares,cell_area_um2,2.68877e+06
btt_top_spares,core_area_um2,6.14164e+06
btt_top_spares,die_area_um2,6.58684e+06
btt_top_spares,excepted_endpoints,47659
btt_top_spares,exceptions,28
btt_top_spares,hold_slack_ns,0.024547
btt_top_spares,max_delays_ns,66.4516
btt_top_spares,period_ns,6.4516
btt_top_spares,power_mw,180.709
btt_top_spares,setup_slack_ns,0.064646
btt_top_spares,synth_cells,136580
btt_top_spares,timed_endpoints,203790
btt_top_spares,wire_length_um,9.05904e+06
