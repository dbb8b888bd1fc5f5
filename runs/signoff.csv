name,figure,value
fma_slot,bench_cycles,4877
fma_slot,bench_fp32_fma_per_cycle,8
fma_slot,bench_fp32_latency_cycles,11
fma_slot,bench_fp64_fma_per_cycle,2
fma_slot,bench_fp64_latency_cycles,11
fma_slot,bench_workload_end_ns,3909
fma_slot,bench_workload_start_ns,1399
fma_slot,cell_area_um2,1446.51
fma_slot,core_area_um2,1995.27
fma_slot,die_area_um2,2205.81
fma_slot,excepted_endpoints,0
fma_slot,exceptions,2
fma_slot,hold_slack_ns,0.009221
fma_slot,period_ns,0.9375
fma_slot,power_mw,2.38176
fma_slot,setup_slack_ns,0.010383
fma_slot,synth_cells,9216
fma_slot,timed_endpoints,5642
fma_slot,wire_length_um,46447.3
koper_fma,bench_cycles,4877
koper_fma,bench_fp32_fma_per_cycle,8
koper_fma,bench_fp32_latency_cycles,11
koper_fma,bench_fp64_fma_per_cycle,2
koper_fma,bench_fp64_latency_cycles,11
koper_fma,bench_workload_end_ns,3909
koper_fma,bench_workload_start_ns,1399
koper_fma,cell_area_um2,9785.47
koper_fma,core_area_um2,58182
koper_fma,die_area_um2,59907.2
koper_fma,excepted_endpoints,8
koper_fma,exceptions,4
koper_fma,hold_slack_ns,0.007552
koper_fma,max_delays_ns,0.9375
koper_fma,period_ns,0.9375
koper_fma,power_mw,80.5079
koper_fma,setup_slack_ns,0.037031
koper_fma,synth_cells,48907
koper_fma,timed_endpoints,62056
koper_fma,wire_length_um,1.11059e+06
koper_fma_eco1,bench_cycles,4877
koper_fma_eco1,bench_fp32_fma_per_cycle,8
koper_fma_eco1,bench_fp32_latency_cycles,11
koper_fma_eco1,bench_fp64_fma_per_cycle,2
koper_fma_eco1,bench_fp64_latency_cycles,11
koper_fma_eco1,bench_workload_end_ns,3909
koper_fma_eco1,bench_workload_start_ns,1399
koper_fma_eco1,cell_area_um2,9785.47
koper_fma_eco1,core_area_um2,58182
koper_fma_eco1,die_area_um2,59907.2
koper_fma_eco1,excepted_endpoints,8
koper_fma_eco1,exceptions,4
koper_fma_eco1,hold_slack_ns,0.007562
koper_fma_eco1,max_delays_ns,0.9375
koper_fma_eco1,period_ns,0.9375
koper_fma_eco1,power_mw,80.5093
koper_fma_eco1,setup_slack_ns,0.037029
koper_fma_eco1,synth_cells,49256
koper_fma_eco1,timed_endpoints,62058
koper_fma_eco1,wire_length_um,1.11103e+06
koper_fma_eco2,bench_cycles,4877
koper_fma_eco2,bench_fp32_fma_per_cycle,8
koper_fma_eco2,bench_fp32_latency_cycles,11
koper_fma_eco2,bench_fp64_fma_per_cycle,2
koper_fma_eco2,bench_fp64_latency_cycles,11
koper_fma_eco2,bench_workload_end_ns,3909
koper_fma_eco2,bench_workload_start_ns,1399
koper_fma_eco2,cell_area_um2,9785.47
koper_fma_eco2,core_area_um2,58182
koper_fma_eco2,die_area_um2,59907.2
koper_fma_eco2,excepted_endpoints,8
koper_fma_eco2,exceptions,4
koper_fma_eco2,hold_slack_ns,0.007519
koper_fma_eco2,max_delays_ns,0.9375
koper_fma_eco2,period_ns,0.9375
koper_fma_eco2,power_mw,80.51
koper_fma_eco2,setup_slack_ns,0.037026
koper_fma_eco2,synth_cells,51102
koper_fma_eco2,timed_endpoints,62062
koper_fma_eco2,wire_length_um,1.11114e+06
