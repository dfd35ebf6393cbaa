name,figure,value
uoc_bank,bench_cycles,2543
uoc_bank,bench_fetch_latency_cycles,6
uoc_bank,bench_fill_rate_per_cycle,1
uoc_bank,bench_flush_latency_cycles,5
uoc_bank,bench_ops_per_cycle,8
uoc_bank,bench_window_end_ns,2762.28
uoc_bank,bench_window_start_ns,105.878
uoc_bank,cell_area_um2,3435.21
uoc_bank,core_area_um2,9132.91
uoc_bank,die_area_um2,9197.27
uoc_bank,excepted_endpoints,0
uoc_bank,exceptions,4
uoc_bank,hold_slack_ns,0.007396
uoc_bank,period_ns,1.111
uoc_bank,power_mw,28.4467
uoc_bank,setup_slack_ns,0.021445
uoc_bank,synth_cells,20225
uoc_bank,timed_endpoints,22524
uoc_bank,wire_length_um,222861
uoc_top,bench_cycles,2543
uoc_top,bench_fetch_latency_cycles,6
uoc_top,bench_fill_rate_per_cycle,1
uoc_top,bench_flush_latency_cycles,5
uoc_top,bench_ops_per_cycle,8
uoc_top,bench_window_end_ns,2762.28
uoc_top,bench_window_start_ns,105.878
uoc_top,cell_area_um2,3749.9
uoc_top,core_area_um2,113728
uoc_top,die_area_um2,114137
uoc_top,excepted_endpoints,206
uoc_top,exceptions,15
uoc_top,hold_slack_ns,0.000782
uoc_top,max_delays_ns,5.111
uoc_top,period_ns,1.111
uoc_top,power_mw,270.333
uoc_top,setup_slack_ns,0.019205
uoc_top,synth_cells,10915
uoc_top,timed_endpoints,25171
uoc_top,wire_length_um,953529
uoc_top_eco,bench_cycles,2543
uoc_top_eco,bench_fetch_latency_cycles,6
uoc_top_eco,bench_fill_rate_per_cycle,1
uoc_top_eco,bench_flush_latency_cycles,5
uoc_top_eco,bench_ops_per_cycle,8
uoc_top_eco,bench_window_end_ns,2762.28
uoc_top_eco,bench_window_start_ns,105.878
uoc_top_eco,cell_area_um2,3724.78
uoc_top_eco,core_area_um2,113728
uoc_top_eco,die_area_um2,114137
uoc_top_eco,excepted_endpoints,206
uoc_top_eco,exceptions,15
uoc_top_eco,hold_slack_ns,0.00329
uoc_top_eco,max_delays_ns,5.111
uoc_top_eco,period_ns,1.111
uoc_top_eco,power_mw,271.845
uoc_top_eco,setup_slack_ns,0.019469
uoc_top_eco,synth_cells,11065
uoc_top_eco,timed_endpoints,25111
uoc_top_eco,wire_length_um,949293
