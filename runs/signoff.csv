name,figure,value
vqe,bench_cycles,5025
vqe,bench_idle_end_ns,5087
vqe,bench_idle_start_ns,1087
vqe,bench_partial_end_ns,3135
vqe,bench_partial_start_ns,1059
vqe,bench_sustained_pct,81.5
vqe,bench_workload_end_ns,6123
vqe,bench_workload_start_ns,1065
vqe,cell_area_um2,6847.5
vqe,core_area_um2,21858.9
vqe,die_area_um2,22515.5
vqe,excepted_endpoints,10
vqe,exceptions,9
vqe,hold_slack_ns,0.00123
vqe,max_delays_ns,3
vqe,period_ns,1
vqe,power_mw,83.7739
vqe,setup_slack_ns,0.010195
vqe,synth_cells,39902
vqe,timed_endpoints,41392
vqe,wire_length_um,361333
