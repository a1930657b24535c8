set core_period [dict get {func 1000 shift 10000 flow 1000 views 1000} $timing_mode]

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# scan controls
if {$timing_mode ne "flow"} {
    # scan_en and test_mode are held at 0 in func and 1 in shift, because both change only
    # between test patterns
    set_case_analysis [expr {$timing_mode eq "shift"}] [get_ports scan_en]
    set_case_analysis [expr {$timing_mode eq "shift"}] [get_ports test_mode]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
# no driving cells in the views, because the cluster adds its own drivers to every arc
if {$timing_mode ne "views"} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [get_ports {pi_code[*] ring_out_* mon_out_* scan_out[*]}]
set_load 10 [get_ports {bus_out_data[*] bus_out_valid}]

# port budgets
# every port but the clock gets a -20 ps minimum delay, so that each tile holds alone against a
# neighbour or the cluster's mean clocked up to 20 ps away from its own clock.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# dsp interface, west edge
set dsp_inputs [get_ports {dsp_sample[*] dsp_decision[*] dsp_tap1_sign dsp_valid}]
set_input_delay {*}$outside -max 450 $dsp_inputs
set_input_delay {*}$outside -min -20 $dsp_inputs

# interpolator, west edge
set_output_delay {*}$outside -max 450 [get_ports {pi_code[*]}]
set_output_delay {*}$outside -min -20 [get_ports {pi_code[*]}]

# pass-through bus, south to north
set bus_inputs [get_ports {bus_in_data[*] bus_in_valid}]
set bus_outputs [get_ports {bus_out_data[*] bus_out_valid}]
set_input_delay {*}$outside -max 600 $bus_inputs
set_input_delay {*}$outside -min -20 $bus_inputs
set_output_delay {*}$outside -max 600 $bus_outputs
set_output_delay {*}$outside -min -20 $bus_outputs

# register ring, monitor chain and scan chains, south to north
set chain_inputs [get_ports {ring_in_* mon_in_* scan_in[*]}]
set chain_outputs [get_ports {ring_out_* mon_out_* scan_out[*]}]
set_input_delay {*}$outside -max 400 $chain_inputs
set_input_delay {*}$outside -min -20 $chain_inputs
set_output_delay {*}$outside -max 650 $chain_outputs
set_output_delay {*}$outside -min -20 $chain_outputs

# reset and test controls, east edge
set_input_delay {*}$outside -max 600 [get_ports rst_core_n]
set_input_delay {*}$outside -min -20 [get_ports rst_core_n]
set_input_delay {*}$outside -max 500 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min -20 [get_ports {scan_en test_mode}]
