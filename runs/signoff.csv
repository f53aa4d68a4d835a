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
tpg_top,bench_cycles_per_word,3
tpg_top,bench_latency_cycles,14
tpg_top,bench_workload_end_ns,940237
tpg_top,bench_workload_start_ns,931114
