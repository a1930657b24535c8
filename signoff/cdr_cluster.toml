include = ["signoff/cdr_cluster.limits.toml", "signoff/cdr_cluster_bumps.toml"]
design = "designs/cdr_cluster.json"
# 10,240 DSP input delays make each timing session of the flat cluster take about 15 minutes
patience = 4

[files]
synth = "build/cdr_cluster/1_synth.v"
odb = "build/cdr_cluster/6_final.odb"
gds = "build/cdr_cluster/6_final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "cdr_tile"
lef = "build/cdr_tile/views/cdr_tile.lef"
gds = "build/cdr_tile/6_final.gds"
lib = { slow = "build/cdr_tile/views/cdr_tile_ss.lib", typical = "build/cdr_tile/views/cdr_tile_tt.lib", fast = "build/cdr_tile/views/cdr_tile_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/cdr_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdr_cluster_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_ctrl.u_host.hold_reg", "u_ring_ctrl.u_host.request_reg", "u_ring_ctrl.u_master.acknowledge_reg", "u_ring_ctrl.u_master.core_ready_reg"]
reason = "four-phase request and acknowledge between clk_ring and clk_core, each level through a two-stage cdr_sync (specification, Ring controller)"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_ring_n"]
to = ["u_ring_reset_sync.u_stage1", "u_ring_reset_sync.u_stage2"]
reason = "host reset, asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_core_reset_ring_sync.u_stage1", "u_core_reset_ring_sync.u_stage2", "u_core_reset_sync.u_stage1", "u_core_reset_sync.u_stage2"]
reason = "core reset, asserted asynchronously and released through a two-stage synchronizer in each domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_ctrl.u_host.request_write_reg", "u_ring_ctrl.u_host.request_address[*]_reg", "u_ring_ctrl.u_host.request_wdata[*]_reg"]
reason = "request word, held by the host side while request is high and captured on the core side only in Idle with the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_ctrl.u_master.response_rdata[*]_reg", "u_ring_ctrl.u_master.response_error_reg"]
reason = "response word, held by the core side while acknowledge is high and captured on the host side with the synchronized acknowledge"

[[crossing]]
scheme = "static"
modes = ["func"]
from = ["scan_in"]
to = ["g_lane[*].u_tile.scan_in"]
reason = "scan inputs of chains 0 to 7 into tile 0, false in func because scan_en holds every scan flop on D there (scripts/check_scan_ports.tcl); they are timed against clk_core in shift (constraints, Exceptions)"

# ports that the locked limits leave out, and the locked budgets in shift mode
[[timing.port]]
name = "*"
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "dsp_*"
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "pi_*"
modes = ["shift"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "bus_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
load_ff = 10

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[coverage.exclude]]
module = "cdr_loop_filter"
text = ["assign saturated_sum = sum_overflow ?"]
reason = "at most 64 votes of magnitude 1 reach the 10-bit sum, so its saturation can never act (specification, section Vote sum)"
