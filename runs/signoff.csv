name,figure,value
rde,bench_beats_per_kcycle,1000
rde,bench_latency_cycles,13
rde,cell_area_um2,9792.44
rde,core_area_um2,46209.9
rde,die_area_um2,48124.1
rde,excepted_endpoints,1798
rde,exceptions,18
rde,hold_slack_ns,-0.008098
rde,max_delays_ns,1
rde,period_ns,1
rde,power_mw,99.8023
rde,setup_slack_ns,-0.000243
rde,synth_cells,44459
rde,timed_endpoints,58605
rde,wire_length_um,589443
