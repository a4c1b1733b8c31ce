name,figure,value
vqe,bench_cycles,5025
vqe,bench_idle_end_ns,5087
vqe,bench_idle_start_ns,1087
vqe,bench_sustained_pct,81.5
vqe,bench_workload_end_ns,6123
vqe,bench_workload_start_ns,1065
vqe,cell_area_um2,7470.97
vqe,core_area_um2,21927.4
vqe,die_area_um2,22584.9
vqe,excepted_endpoints,8
vqe,exceptions,8
vqe,hold_slack_ns,0.010461
vqe,max_delays_ns,3
vqe,period_ns,1
vqe,power_mw,80.5698
vqe,setup_slack_ns,0.000307
vqe,synth_cells,39254
vqe,timed_endpoints,32886
vqe,wire_length_um,376258
