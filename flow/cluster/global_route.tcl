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

# global route, which stops on any overflow
# Nets are routed in plain order. Ordered by slack, every extra iteration updated the timer
# and took about a minute, against 24 s for all ten without it, and the strip's layers are
# under a fifth full.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -verbose -critical_nets_percentage 0 -congestion_report_file $build/reports/5_1_groute_congestion.rpt
estimate_parasitics -global_routing
report_cluster_stage 5_1_groute

# repair with the routed parasitics, then the moved and new cells' nets routed again
# The repairs run outside the incremental router, which otherwise legalised and rerouted after
# every inserted cell: six hold buffers took 45 minutes that way. Only the legalisation is
# wrapped in it.
repair_timing -setup -repair_tns 100
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L}]
set_dont_use [get_lib_cells {BUF*}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 60
unset_dont_use [get_lib_cells {BUF*}]
set_dont_use $dont_use_cells

# Hold buffers for the clk_ring paths, which need 300 ps each, can sit on a net that also
# starts a crossing into clk_core, whose 1 ns bound they then break (-8.8 ps after the tree).
# A setup pass that keeps the hold buffers follows, and hold is checked once more.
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

# Antennas: the kit's technology LEF carries no antenna rules, so the check has nothing to
# weigh and repair has nothing to insert. The check runs so that its report stands.
check_antennas -report_file $build/reports/5_2_antennas.rpt
estimate_parasitics -global_routing
report_cluster_stage 5_2_groute

write_db $build/5_1_groute.odb
