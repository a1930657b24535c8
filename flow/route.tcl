set liberty_corners {ss ff}
source flow/load.tcl
source flow/cell_report.tcl
source flow/slice_check.tcl
source flow/stage_report.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# global route, no overflow allowed
# the clock keeps to M4 and above, as its tree was built for, because routed from M2 up its
# arrival spread doubled to 30 ps.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -verbose -congestion_report_file $build/reports/5_route_congestion.rpt
estimate_parasitics -global_routing
report_stage 5_1_groute

# repair on routed wires
hold_slice_map_cells $build/slice_map.csv
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
set_dont_use [get_lib_cells {BUF*}]
unset_dont_use [get_lib_cells $small_hold_cells]
repair_timing -hold -hold_margin $hold_margin
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
unset_dont_use [get_lib_cells {BUF*}]
set_dont_use $dont_use_cells
detailed_placement
check_slice_map $build/slice_map.csv 1.0
global_route -end_incremental -verbose -congestion_report_file $build/reports/5_route_congestion_repaired.rpt
global_connect
estimate_parasitics -global_routing
report_stage 5_2_groute_repaired

# detailed route
detailed_route -output_drc $build/reports/5_route_drc.rpt -verbose 1
global_connect

# markers left by the router
set markers 0
set drc [open $build/reports/5_route_drc.rpt]
while {[gets $drc line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $drc
set summary [open $build/reports/5_route_summary.txt w]
puts $summary [format "%-34s %10d" "router markers" $markers]
close $summary
puts "router markers: $markers"

write_db $build/5_route.odb
