name,figure,value
tpg_strip,bench_cycles_per_word,3
tpg_strip,bench_latency_cycles,14
tpg_strip,bench_workload_end_ns,940237
tpg_strip,bench_workload_start_ns,931114
tpg_strip,cell_area_um2,283331
tpg_strip,core_area_um2,855323
tpg_strip,die_area_um2,1.04219e+06
tpg_strip,excepted_endpoints,2192
tpg_strip,exceptions,12
tpg_strip,hold_slack_ns,0.086782
tpg_strip,max_delays_ns,148.333
tpg_strip,period_ns,8.333
tpg_strip,power_mw,22.8732
tpg_strip,setup_slack_ns,0.913041
tpg_strip,synth_cells,17052
tpg_strip,timed_endpoints,9111
tpg_strip,wire_length_um,873441
tpg_strip_eco2,bench_cycles_per_word,3
tpg_strip_eco2,bench_latency_cycles,14
tpg_strip_eco2,bench_workload_end_ns,940237
tpg_strip_eco2,bench_workload_start_ns,931114
tpg_strip_eco2,cell_area_um2,283339
tpg_strip_eco2,core_area_um2,855323
tpg_strip_eco2,die_area_um2,1.04219e+06
tpg_strip_eco2,excepted_endpoints,2188
tpg_strip_eco2,exceptions,12
tpg_strip_eco2,hold_slack_ns,0.086782
tpg_strip_eco2,max_delays_ns,148.333
tpg_strip_eco2,period_ns,8.333
tpg_strip_eco2,power_mw,22.8676
tpg_strip_eco2,setup_slack_ns,0.913041
tpg_strip_eco2,synth_cells,17013
tpg_strip_eco2,timed_endpoints,9105
tpg_strip_eco2,wire_length_um,873460
tpg_top,bench_cycles_per_word,3
tpg_top,bench_latency_cycles,14
tpg_top,bench_workload_end_ns,940237
tpg_top,bench_workload_start_ns,931114
tpg_top,cell_area_um2,237011
tpg_top,core_area_um2,5.95347e+06
tpg_top,die_area_um2,5.98421e+06
tpg_top,excepted_endpoints,2306
tpg_top,exceptions,12
tpg_top,hold_slack_ns,0.089351
tpg_top,max_delays_ns,244.999
tpg_top,outline_aspect,2.50367
tpg_top,period_ns,8.333
tpg_top,power_mw,102.234
tpg_top,setup_slack_ns,0.681788
tpg_top,synth_cells,14415
tpg_top,timed_endpoints,7113
tpg_top,wire_length_um,1.6209e+06
tpg_top_eco1,bench_cycles_per_word,3
tpg_top_eco1,bench_latency_cycles,14
tpg_top_eco1,bench_workload_end_ns,940237
tpg_top_eco1,bench_workload_start_ns,931114
tpg_top_eco1,cell_area_um2,237717
tpg_top_eco1,core_area_um2,5.95347e+06
tpg_top_eco1,die_area_um2,5.98421e+06
tpg_top_eco1,excepted_endpoints,2316
tpg_top_eco1,exceptions,12
tpg_top_eco1,hold_slack_ns,0.061044
tpg_top_eco1,max_delays_ns,244.999
tpg_top_eco1,outline_aspect,2.50367
tpg_top_eco1,period_ns,8.333
tpg_top_eco1,power_mw,102.238
tpg_top_eco1,setup_slack_ns,0.1827
tpg_top_eco1,synth_cells,14475
tpg_top_eco1,timed_endpoints,7139
tpg_top_eco1,wire_length_um,1.62654e+06
tpg_top_eco2,bench_cycles_per_word,3
tpg_top_eco2,bench_latency_cycles,14
tpg_top_eco2,bench_workload_end_ns,940237
tpg_top_eco2,bench_workload_start_ns,931114
tpg_top_eco2,cell_area_um2,237786
tpg_top_eco2,core_area_um2,5.95347e+06
tpg_top_eco2,die_area_um2,5.98421e+06
tpg_top_eco2,excepted_endpoints,2296
tpg_top_eco2,exceptions,12
tpg_top_eco2,hold_slack_ns,0.061044
tpg_top_eco2,max_delays_ns,148.333
tpg_top_eco2,outline_aspect,2.50367
tpg_top_eco2,period_ns,8.333
tpg_top_eco2,power_mw,102.231
tpg_top_eco2,setup_slack_ns,0.18251
tpg_top_eco2,synth_cells,14322
tpg_top_eco2,timed_endpoints,7139
tpg_top_eco2,wire_length_um,1.62429e+06
