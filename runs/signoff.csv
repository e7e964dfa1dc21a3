name,figure,value
wcb_slice,bench_drain_rate_pct,100
wcb_slice,bench_probe_latency_cycles,3
wcb_slice,bench_store_rate_pct,100
wcb_slice,bench_virus_window_end_ns,1160.94
wcb_slice,bench_virus_window_start_ns,223.943
wcb_slice,cell_area_um2,5441.42
wcb_slice,core_area_um2,13947.1
wcb_slice,die_area_um2,14213.3
wcb_slice,excepted_endpoints,0
wcb_slice,exceptions,3
wcb_slice,hold_slack_ns,0.010314
wcb_slice,period_ns,0.937
wcb_slice,power_mw,38.5336
wcb_slice,setup_slack_ns,0.015513
wcb_slice,synth_cells,25411
wcb_slice,timed_endpoints,55774
wcb_slice,wire_length_um,317107
wcb_top,bench_drain_rate_pct,100
wcb_top,bench_probe_latency_cycles,3
wcb_top,bench_store_rate_pct,100
wcb_top,bench_virus_window_end_ns,1160.94
wcb_top,bench_virus_window_start_ns,223.943
wcb_top,cell_area_um2,3094.26
wcb_top,core_area_um2,141245
wcb_top,die_area_um2,142879
wcb_top,excepted_endpoints,1358
wcb_top,exceptions,22
wcb_top,hold_slack_ns,0.001071
wcb_top,max_delays_ns,13.7467
wcb_top,period_ns,0.937
wcb_top,power_mw,329.311
wcb_top,setup_slack_ns,0.016665
wcb_top,synth_cells,8638
wcb_top,timed_endpoints,43595
wcb_top,wire_length_um,555976
