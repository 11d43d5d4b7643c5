name,figure,value
cdpc,bench_cycles,5779
cdpc,bench_idle_from_ns,1130
cdpc,bench_idle_to_ns,2128
cdpc,bench_latency_cycles,18
cdpc,bench_samples_per_cycle,8
cdpc,bench_sustained_from_ns,1137
cdpc,bench_sustained_to_ns,3633
cdpc,cell_area_um2,7729.48
cdpc,core_area_um2,14796.3
cdpc,die_area_um2,15333.8
cdpc,excepted_endpoints,3049
cdpc,exceptions,10
cdpc,hold_slack_ns,0.010052
cdpc,max_delays_ns,10.833
cdpc,period_ns,0.833
cdpc,power_mw,78.9246
cdpc,setup_slack_ns,0.019098
cdpc,synth_cells,51596
cdpc,timed_endpoints,28913
cdpc,wire_length_um,200469
cdpc_eco2,bench_cycles,6224
cdpc_eco2,bench_idle_from_ns,1174
cdpc_eco2,bench_idle_to_ns,2172
cdpc_eco2,bench_latency_cycles,18
cdpc_eco2,bench_samples_per_cycle,8
cdpc_eco2,bench_sustained_from_ns,1181
cdpc_eco2,bench_sustained_to_ns,3677
cdpc_eco2,cell_area_um2,7729.48
cdpc_eco2,core_area_um2,14796.3
cdpc_eco2,die_area_um2,15333.8
cdpc_eco2,excepted_endpoints,3058
cdpc_eco2,exceptions,10
cdpc_eco2,hold_slack_ns,0.009988
cdpc_eco2,max_delays_ns,10.833
cdpc_eco2,period_ns,0.833
cdpc_eco2,power_mw,79.8302
cdpc_eco2,setup_slack_ns,0.011897
cdpc_eco2,synth_cells,51958
cdpc_eco2,timed_endpoints,28943
cdpc_eco2,wire_length_um,201570
