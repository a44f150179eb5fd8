name,figure,value
madiun,bench_cut_through_latency_ns,1620
madiun,bench_cycles,27207
madiun,bench_line_rate_pct,100
madiun,bench_load_end_ns,151652
madiun,bench_load_start_ns,21652
madiun,cell_area_um2,875546
madiun,core_area_um2,3.71167e+06
madiun,core_power_mw,38.6542
madiun,die_area_um2,7.0756e+06
madiun,excepted_endpoints,24784
madiun,exceptions,11
madiun,hold_slack_ns,0.070554
madiun,max_delays_ns,8.695
madiun,period_ns,8.695
madiun,power_mw,85.5477
madiun,setup_slack_ns,0.116096
madiun,synth_cells,28436
madiun,timed_endpoints,75371
madiun,wire_length_um,4.17076e+06
