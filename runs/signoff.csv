name,figure,value
mmu,bench_hit_latency_cycles,6
mmu,bench_lookups_per_kcycle,4000
mmu,cell_area_um2,16951
mmu,core_area_um2,82187.3
mmu,die_area_um2,87513.6
mmu,excepted_endpoints,0
mmu,exceptions,2
mmu,hold_slack_ns,-0.03524
mmu,period_ns,1.25
mmu,power_mw,89.8543
mmu,setup_slack_ns,-0.191922
mmu,synth_cells,97228
mmu,timed_endpoints,73346
mmu,wire_length_um,2.61166e+06
