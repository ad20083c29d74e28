name,figure,value
lieksa_rrm,bench_beats_in_per_kcycle,1000
lieksa_rrm,bench_beats_out_per_kcycle,1000
lieksa_rrm,bench_release_latency_cycles,2
lieksa_rrm,bench_workload_cycles,40293
lieksa_rrm,cell_area_um2,15557.8
lieksa_rrm,core_area_um2,72518.6
lieksa_rrm,die_area_um2,74927.4
lieksa_rrm,excepted_endpoints,1092
lieksa_rrm,exceptions,10
lieksa_rrm,hold_slack_ns,0.006739
lieksa_rrm,max_delays_ns,1
lieksa_rrm,period_ns,1
lieksa_rrm,power_mw,124.669
lieksa_rrm,setup_slack_ns,0.002059
lieksa_rrm,synth_cells,79085
lieksa_rrm,timed_endpoints,84988
lieksa_rrm,wire_length_um,906950
