name,figure,value
cdpc,bench_cycles,6224
cdpc,bench_idle_from_ns,1174
cdpc,bench_idle_to_ns,2172
cdpc,bench_latency_cycles,18
cdpc,bench_samples_per_cycle,8
cdpc,bench_sustained_from_ns,1181
cdpc,bench_sustained_to_ns,3677
cdpc,cell_area_um2,7286.44
cdpc,core_area_um2,14737.5
cdpc,die_area_um2,15274
cdpc,excepted_endpoints,3232
cdpc,exceptions,10
cdpc,hold_slack_ns,0.014383
cdpc,max_delays_ns,10.833
cdpc,period_ns,0.833
cdpc,power_mw,56.173
cdpc,setup_slack_ns,0.006441
cdpc,synth_cells,50892
cdpc,timed_endpoints,29242
cdpc,wire_length_um,201866
