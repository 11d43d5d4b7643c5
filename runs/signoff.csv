name,figure,value
cdpc,bench_cycles,4217
cdpc,bench_idle_from_ns,1178
cdpc,bench_idle_to_ns,2378
cdpc,bench_latency_cycles,18
cdpc,bench_samples_per_cycle,8
cdpc,bench_sustained_from_ns,1177
cdpc,bench_sustained_to_ns,4177
cdpc,cell_area_um2,7445.41
cdpc,core_area_um2,14518.9
cdpc,die_area_um2,15051.5
cdpc,excepted_endpoints,3001
cdpc,exceptions,10
cdpc,hold_slack_ns,0.010732
cdpc,max_delays_ns,11
cdpc,period_ns,1
cdpc,power_mw,53.0811
cdpc,setup_slack_ns,0.084766
cdpc,synth_cells,51050
cdpc,timed_endpoints,27973
cdpc,wire_length_um,204297
cdpc_eco1,bench_cycles,5707
cdpc_eco1,bench_idle_from_ns,1178
cdpc_eco1,bench_idle_to_ns,2378
cdpc_eco1,bench_latency_cycles,18
cdpc_eco1,bench_samples_per_cycle,8
cdpc_eco1,bench_sustained_from_ns,1177
cdpc_eco1,bench_sustained_to_ns,4177
cdpc_eco1,cell_area_um2,7454.27
cdpc_eco1,core_area_um2,14518.9
cdpc_eco1,die_area_um2,15051.5
cdpc_eco1,excepted_endpoints,3001
cdpc_eco1,exceptions,10
cdpc_eco1,hold_slack_ns,0.010731
cdpc_eco1,max_delays_ns,11
cdpc_eco1,period_ns,1
cdpc_eco1,power_mw,44.9937
cdpc_eco1,setup_slack_ns,0.045148
cdpc_eco1,synth_cells,51101
cdpc_eco1,timed_endpoints,27973
cdpc_eco1,wire_length_um,204755
