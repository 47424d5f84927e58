name,figure,value
sve_slice,bench_hit_latency_cycles,7
sve_slice,bench_host_requests_per_cycle,1
sve_slice,bench_slice_first_writes_per_cycle,0.123
sve_slice,bench_slice_lines_per_cycle,0.698
sve_slice,bench_worst_load_dram_requests_per_cycle,0.931
sve_slice,bench_worst_load_end_ns,17516.8
sve_slice,bench_worst_load_host_requests_per_cycle,0.99
sve_slice,bench_worst_load_start_ns,15612.8
sve_slice,cell_area_um2,21182.4
sve_slice,core_area_um2,41307.4
sve_slice,die_area_um2,42190.1
sve_slice,excepted_endpoints,4
sve_slice,exceptions,11
sve_slice,hold_slack_ns,0.00142
sve_slice,max_delays_ns,0.476
sve_slice,period_ns,0.952
sve_slice,power_mw,85.855
sve_slice,setup_slack_ns,0.01931
sve_slice,synth_cells,108388
sve_slice,timed_endpoints,187085
sve_slice,wire_length_um,1.38309e+06
sve_top,bench_hit_latency_cycles,7
sve_top,bench_host_requests_per_cycle,1
sve_top,bench_slice_first_writes_per_cycle,0.123
sve_top,bench_slice_lines_per_cycle,0.698
sve_top,bench_worst_load_dram_requests_per_cycle,0.931
sve_top,bench_worst_load_end_ns,17516.8
sve_top,bench_worst_load_host_requests_per_cycle,0.99
sve_top,bench_worst_load_start_ns,15612.8
sve_top,cell_area_um2,13041.7
sve_top,core_area_um2,381859
sve_top,die_area_um2,382093
sve_top,excepted_endpoints,1355
sve_top,exceptions,21
sve_top,hold_slack_ns,0.005433
sve_top,max_delays_ns,12.856
sve_top,period_ns,0.952
sve_top,power_mw,396.489
sve_top,setup_slack_ns,0.01782
sve_top,synth_cells,45501
sve_top,timed_endpoints,146467
sve_top,wire_length_um,2.14328e+06
