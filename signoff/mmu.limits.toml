kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 1.5
macro_mw.fakeram_256x64 = 0.8

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# miss ports
[[timing.port]]
name = ["miss*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.680]

# ace manager port
[[timing.port]]
name = ["ace_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# invalidate channel
[[timing.port]]
name = ["inv_*"]
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

# reset and scan
[[timing.port]]
name = ["rst_n"]
modes = ["func", "shift"]
input_pct = [0, 50]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0, 30]
output_pct = [0, 30]

# functional ports during shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_lookups_per_kcycle"
min = 4000

[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 7

# outline at RTL freeze: a 2:1 core at 47% utilization of the frozen netlist (404.8 x 203.0 um core, 4.32 um margin)
[[goal]]
figure = "die_area_um2"
max = 87600

# outline: the die, which the SoC floorplan reserves for each instance, is a 2:1 rectangle (within 0.5%)
[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.99
max = 2.01
