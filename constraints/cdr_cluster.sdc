set core_period [dict get {func 1000 shift 10000 flow 1000} $timing_mode]

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_ring
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 300 [get_clocks clk_ring]

# scan controls
if {$timing_mode ne "flow"} {
    # scan_en and test_mode are held at 0 in func and 1 in shift, because both change only
    # between test patterns
    set_case_analysis [expr {$timing_mode eq "shift"}] [get_ports scan_en]
    set_case_analysis [expr {$timing_mode eq "shift"}] [get_ports test_mode]
} else {
    # scan_en stays free so that the shift paths get hold repair. test_mode is held at 0, because
    # it only bypasses the reset synchronizers and would otherwise be timed into clk_ring at 1 ns.
    set_case_analysis 0 [get_ports test_mode]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# wider derate on the SRAMs, which have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports {pi_code[*] ring_req_ready ring_rsp_* scan_out[*]}]
set_load 10 [get_ports {bus_out_data[*] bus_out_valid}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ring_outside [at_mean_arrival clk_ring]

# dsp interface, west edge
set dsp_inputs [get_ports {dsp_sample[*] dsp_decision[*] dsp_tap1_sign[*] dsp_valid[*]}]
set_input_delay {*}$core_outside -max 400 $dsp_inputs
set_input_delay {*}$core_outside -min 0 $dsp_inputs

# interpolator, west edge
set_output_delay {*}$core_outside -max 400 [get_ports {pi_code[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {pi_code[*]}]

# pass-through bus, south to north
set bus_inputs [get_ports {bus_in_data[*] bus_in_valid}]
set bus_outputs [get_ports {bus_out_data[*] bus_out_valid}]
set_input_delay {*}$core_outside -max 550 $bus_inputs
set_input_delay {*}$core_outside -min 0 $bus_inputs
set_output_delay {*}$core_outside -max 550 $bus_outputs
set_output_delay {*}$core_outside -min 0 $bus_outputs

# host ring port, east edge
set ring_inputs [get_ports {ring_req_valid ring_req_write ring_req_addr[*] ring_req_wdata[*]}]
set ring_outputs [get_ports {ring_req_ready ring_rsp_valid ring_rsp_rdata[*] ring_rsp_error}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# scan chains, east edge
# chains 0 to 8 shift on clk_core and chain 9 on clk_ring. Outside shift the clk_core scan ports
# carry no data but get a short budget, because the kit's scan flops time SI whatever scan_en is.
set scan_budget [dict get {func 100 shift 4000 flow 100} $timing_mode]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core_outside -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
if {$timing_mode eq "func"} {
    # the clk_core scan ports are not timed in func, because scan_en is 0 there and every scan flop
    # that a scan input reaches takes D and ignores SI (check_scan_ports shows this on the
    # netlists), and the scan outputs are read only while shifting. Shift times these ports.
    set_false_path -from $core_scan_inputs
    set_false_path -to $core_scan_outputs
}
set_input_delay {*}$ring_outside -max 4000 [get_ports {scan_in[9]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[9]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[9]}]
set_input_delay {*}$core_outside -max 100 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}]

# asynchronous resets, east edge
# both resets assert without a clock and are released through cdr_reset_sync, so assertion is
# bounded to one core cycle at every synchronizer.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_core_n rst_ring_n}]
# no removal check, because the synchronizers take the release at any phase of their clock
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# host side to core side
# the request and hold levels cross through cdr_sync, and the request word is held from before
# the request rises until it falls. One core cycle bounds both, so the word settles before the
# synchronized request lets the core side capture it.
set ring_to_core [get_cells {u_ring_ctrl.u_host.request_reg u_ring_ctrl.u_host.hold_reg u_ring_ctrl.u_host.request_write_reg u_ring_ctrl.u_host.request_address* u_ring_ctrl.u_host.request_wdata*}]
set_max_delay -ignore_clock_latency 1000 -from $ring_to_core -to [get_clocks clk_core]
# the synchronizers and the request handshake replace the hold check
set_false_path -hold -from $ring_to_core -to [get_clocks clk_core]

# core side to host side
# the acknowledge and core-ready levels cross through cdr_sync, and the response word is held
# while the acknowledge is high. One core cycle bounds them, as in the other direction.
set core_to_ring [get_cells {u_ring_ctrl.u_master.acknowledge_reg u_ring_ctrl.u_master.core_ready_reg u_ring_ctrl.u_master.response_rdata* u_ring_ctrl.u_master.response_error_reg}]
set_max_delay -ignore_clock_latency 1000 -from $core_to_ring -to [get_clocks clk_ring]
# the synchronizers and the acknowledge handshake replace the hold check
set_false_path -hold -from $core_to_ring -to [get_clocks clk_ring]
