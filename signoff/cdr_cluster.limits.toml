kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 2.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x32 = 2.5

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

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.3, 0.3]

[[timing.clock]]
name = "clk_ring"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.3, 0.3]

[[timing.port]]
name = "dsp_*"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "pi_*"
modes = ["func"]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "bus_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[goal]]
figure = "bench_symbols_per_cycle"
min = 1024

[[goal]]
figure = "bench_loop_latency_cycles"
max = 8

[[goal]]
figure = "bench_bus_latency_cycles"
min = 16
max = 16

# outline of the column of 16 tiles at their 58% outline, 2.43 um channels and the east strip
[[goal]]
figure = "die_area_um2"
max = 100000
