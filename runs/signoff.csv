name,figure,value
tpg_strip,bench_cycles_per_word,3
tpg_strip,bench_latency_cycles,14
tpg_strip,bench_workload_end_ns,940237
tpg_strip,bench_workload_start_ns,931114
tpg_top,bench_cycles_per_word,3
tpg_top,bench_latency_cycles,14
tpg_top,bench_workload_end_ns,940237
tpg_top,bench_workload_start_ns,931114
