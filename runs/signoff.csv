name,figure,value
mmu,bench_hit_latency_cycles,6
mmu,bench_lookups_per_kcycle,4000
mmu,cell_area_um2,17692.4
mmu,core_area_um2,80696.2
mmu,die_area_um2,85996.3
mmu,die_aspect_ratio,2
mmu,excepted_endpoints,0
mmu,exceptions,2
mmu,hold_slack_ns,0.006317
mmu,period_ns,1.25
mmu,power_mw,89.2697
mmu,setup_slack_ns,0.008454
mmu,synth_cells,86668
mmu,timed_endpoints,67860
mmu,wire_length_um,1.55754e+06
mmu-rtprio,bench_hit_latency_cycles,6
mmu-rtprio,bench_lookups_per_kcycle,4000
mmu-rtprio,cell_area_um2,17740.7
mmu-rtprio,core_area_um2,80696.2
mmu-rtprio,die_area_um2,85996.3
mmu-rtprio,die_aspect_ratio,2
mmu-rtprio,excepted_endpoints,0
mmu-rtprio,exceptions,2
mmu-rtprio,hold_slack_ns,0.004489
mmu-rtprio,period_ns,1.25
mmu-rtprio,power_mw,89.3388
mmu-rtprio,setup_slack_ns,0.005644
mmu-rtprio,synth_cells,86861
mmu-rtprio,timed_endpoints,68576
mmu-rtprio,wire_length_um,1.56591e+06
mmu-s2kill,bench_hit_latency_cycles,6
mmu-s2kill,bench_lookups_per_kcycle,4000
mmu-s2kill,cell_area_um2,17712.8
mmu-s2kill,core_area_um2,80696.2
mmu-s2kill,die_area_um2,85996.3
mmu-s2kill,die_aspect_ratio,2
mmu-s2kill,excepted_endpoints,0
mmu-s2kill,exceptions,2
mmu-s2kill,hold_slack_ns,0.006583
mmu-s2kill,period_ns,1.25
mmu-s2kill,power_mw,89.2748
mmu-s2kill,setup_slack_ns,0.008386
mmu-s2kill,synth_cells,86734
mmu-s2kill,timed_endpoints,67860
mmu-s2kill,wire_length_um,1.56495e+06
