name,figure,value
madiun,bench_cut_through_latency_ns,1620
madiun,bench_cycles,27207
madiun,bench_line_rate_pct,100
madiun,bench_load_end_ns,151652
madiun,bench_load_start_ns,21652
madiun,cell_area_um2,944007
madiun,core_area_um2,3.63771e+06
madiun,die_area_um2,6.9696e+06
madiun,excepted_endpoints,28444
madiun,exceptions,11
madiun,hold_slack_ns,0.084205
madiun,max_delays_ns,8.695
madiun,period_ns,8.695
madiun,power_mw,114.395
madiun,setup_slack_ns,0.171791
madiun,synth_cells,36347
madiun,timed_endpoints,69429
madiun,wire_length_um,4.83455e+06
