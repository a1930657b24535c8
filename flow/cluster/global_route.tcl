set liberty_corners {ss ff}
source flow/cluster/load.tcl
source flow/cluster/cell_report.tcl
source flow/cluster/timing_report.tcl
source flow/cluster/stage_report.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/cluster/flow_exceptions.tcl
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# global route
# Route nets in plain order, because ordering by slack updated the timer on every iteration
# (a minute each against 24 s for all ten), and the strip's layers are under a fifth full.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -verbose -critical_nets_percentage 0 -congestion_report_file $build/reports/5_1_groute_congestion.rpt
estimate_parasitics -global_routing
report_cluster_stage 5_1_groute

# repair on global routes
# Run the repairs outside the incremental router, which otherwise legalised and rerouted after
# every inserted cell (45 minutes for six hold buffers).
repair_timing -setup -repair_tns 100
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L}]
set_dont_use [get_lib_cells {BUF*}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 60
unset_dont_use [get_lib_cells {BUF*}]
set_dont_use $dont_use_cells

# Repeat setup repair, keeping the hold buffers, and then hold repair. The clk_ring hold
# buffers (300 ps each) can sit on a net that also starts a crossing into clk_core and break
# its 1 ns bound (-8.8 ps).
repair_timing -setup -repair_tns 100 -skip_buffer_removal
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L}]
set_dont_use [get_lib_cells {BUF*}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 60
unset_dont_use [get_lib_cells {BUF*}]
set_dont_use $dont_use_cells
global_route -start_incremental
detailed_placement
global_connect
global_route -end_incremental -critical_nets_percentage 0 -congestion_report_file $build/reports/5_2_groute_congestion.rpt

# antennas
# The kit's technology LEF has no antenna rules, so the check only writes its report.
check_antennas -report_file $build/reports/5_2_antennas.rpt
estimate_parasitics -global_routing
report_cluster_stage 5_2_groute

write_db $build/5_1_groute.odb
