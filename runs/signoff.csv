name,figure,value
wcb_slice,bench_drain_rate_pct,100
wcb_slice,bench_probe_latency_cycles,3
wcb_slice,bench_store_rate_pct,100
wcb_slice,bench_virus_window_end_ns,1160.94
wcb_slice,bench_virus_window_start_ns,223.943
wcb_slice,cell_area_um2,5396.19
wcb_slice,core_area_um2,13947.1
wcb_slice,die_area_um2,14213.3
wcb_slice,excepted_endpoints,0
wcb_slice,exceptions,3
wcb_slice,hold_slack_ns,0.010499
wcb_slice,period_ns,0.937
wcb_slice,power_mw,36.7284
wcb_slice,setup_slack_ns,0.011116
wcb_slice,synth_cells,24903
wcb_slice,timed_endpoints,55774
wcb_slice,wire_length_um,304453
