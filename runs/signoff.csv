name,figure,value
rde,bench_beats_per_kcycle,1000
rde,bench_latency_behind_passes_cycles,41
rde,bench_latency_cycles,13
rde,bench_latency_plain_cycles,13
rde,cell_area_um2,10188
rde,core_area_um2,46209.9
rde,die_area_um2,48124.1
rde,excepted_endpoints,1858
rde,exceptions,18
rde,hold_slack_ns,0.003831
rde,max_delays_ns,1
rde,period_ns,1
rde,power_mw,100.844
rde,setup_slack_ns,0.004285
rde,synth_cells,45328
rde,timed_endpoints,60107
rde,wire_length_um,612097
