kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "bench_symbols_per_cycle"
min = 64

[[goal]]
figure = "bench_loop_latency_cycles"
max = 8

[[goal]]
figure = "bench_bus_latency_cycles"
min = 1
max = 1

# outline at the specification's 58% utilization: the routed tile's cells and taps
# (2,438 um2, run tile-final-1) on a core of the same height
[[goal]]
figure = "die_area_um2"
max = 4240
