name,figure,value
fma_slot,bench_cycles,4877
fma_slot,bench_fp32_fma_per_cycle,8
fma_slot,bench_fp32_latency_cycles,11
fma_slot,bench_fp64_fma_per_cycle,2
fma_slot,bench_fp64_latency_cycles,11
fma_slot,bench_workload_end_ns,3909
fma_slot,bench_workload_start_ns,1399
fma_slot,cell_area_um2,1455.77
fma_slot,core_area_um2,1995.27
fma_slot,die_area_um2,2205.81
fma_slot,excepted_endpoints,0
fma_slot,exceptions,2
fma_slot,hold_slack_ns,0.012089
fma_slot,period_ns,0.9375
fma_slot,power_mw,2.39056
fma_slot,setup_slack_ns,0.010657
fma_slot,synth_cells,9216
fma_slot,timed_endpoints,5630
fma_slot,wire_length_um,47243.7
