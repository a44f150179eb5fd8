name,figure,value
madiun,bench_cut_through_latency_ns,1620
madiun,bench_cycles,27207
madiun,bench_line_rate_pct,100
madiun,bench_load_end_ns,151652
madiun,bench_load_start_ns,21652
madiun,cell_area_um2,884810
madiun,core_area_um2,3.71167e+06
madiun,core_power_mw,39.6552
madiun,die_area_um2,7.0756e+06
madiun,excepted_endpoints,25252
madiun,exceptions,11
madiun,hold_slack_ns,0.036997
madiun,max_delays_ns,8.695
madiun,period_ns,8.695
madiun,power_mw,86.5499
madiun,setup_slack_ns,0.135928
madiun,synth_cells,28627
madiun,timed_endpoints,75583
madiun,wire_length_um,4.1736e+06
