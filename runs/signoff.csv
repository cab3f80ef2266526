name,figure,value
mmu,bench_hit_latency_cycles,6
mmu,bench_lookups_per_kcycle,4000
mmu,cell_area_um2,17134.7
mmu,core_area_um2,79056.7
mmu,die_area_um2,84267.3
mmu,excepted_endpoints,0
mmu,exceptions,2
mmu,hold_slack_ns,0.004404
mmu,period_ns,1.25
mmu,power_mw,89.0181
mmu,setup_slack_ns,-0.005884
mmu,synth_cells,86668
mmu,timed_endpoints,67808
mmu,wire_length_um,1.55316e+06
