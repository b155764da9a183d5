name,figure,value
rde,bench_beats_per_kcycle,1000
rde,bench_latency_behind_passes_cycles,41
rde,bench_latency_cycles,13
rde,bench_latency_plain_cycles,13
rde,cell_area_um2,10191.6
rde,core_area_um2,46209.9
rde,die_area_um2,48124.1
rde,excepted_endpoints,3406
rde,exceptions,20
rde,hold_slack_ns,0.003224
rde,max_delays_ns,1
rde,period_ns,1
rde,power_mw,100.906
rde,setup_slack_ns,0.003465
rde,synth_cells,45274
rde,timed_endpoints,60881
rde,wire_length_um,609787
rde_eco,bench_beats_per_kcycle,1000
rde_eco,bench_latency_behind_passes_cycles,41
rde_eco,bench_latency_cycles,13
rde_eco,bench_latency_plain_cycles,13
rde_eco,cell_area_um2,10197
rde_eco,core_area_um2,46209.9
rde_eco,die_area_um2,48124.1
rde_eco,excepted_endpoints,3406
rde_eco,exceptions,20
rde_eco,hold_slack_ns,0.003223
rde_eco,max_delays_ns,1
rde_eco,period_ns,1
rde_eco,power_mw,100.961
rde_eco,setup_slack_ns,0.002035
rde_eco,synth_cells,45679
rde_eco,timed_endpoints,60881
rde_eco,wire_length_um,610834
