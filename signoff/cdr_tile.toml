include = "signoff/cdr_tile.limits.toml"
design = "designs/cdr_tile.json"

[files]
synth = "build/cdr_tile/1_synth.v"
odb = "build/cdr_tile/6_final.odb"
gds = "build/cdr_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cdr_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdr_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout"

[[allow]]
what = "unread_input"
names = ["mon_in_lock[0]", "test_mode"]
reason = "each monitor segment shifts the lock vector down by one and puts its own lock bit on top, so bit 0 of the incoming vector leaves the chain here (interface, Monitor chain); test_mode acts only on the top's reset synchronizers, and the tile keeps the port so that every tile and the top share one test interface"

# tile port budgets, derived from the cluster's in the constraints document
[[timing.port]]
name = "*"
input_ns = [-0.02, 0.4]
output_ns = [-0.02, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "dsp_*"
input_ns = [-0.02, 0.45]

[[timing.port]]
name = "bus_*"
input_ns = [-0.02, 0.6]
output_ns = [-0.02, 0.6]
load_ff = 10

[[timing.port]]
name = "ring_out_*"
output_ns = [-0.02, 0.65]

[[timing.port]]
name = "mon_out_*"
output_ns = [-0.02, 0.65]

[[timing.port]]
name = "scan_out"
output_ns = [-0.02, 0.65]

[[timing.port]]
name = "rst_core_n"
input_ns = [-0.02, 0.6]

[[timing.port]]
name = "scan_en"
input_ns = [-0.02, 0.5]

[[timing.port]]
name = "test_mode"
input_ns = [-0.02, 0.5]

[[coverage.exclude]]
module = "cdr_loop_filter"
text = ["assign saturated_sum = sum_overflow ?"]
reason = "at most 64 votes of magnitude 1 reach the 10-bit sum, so its saturation can never act (specification, section Vote sum)"
