set liberty_corners {ss ff}
source flow/load.tcl
source flow/cell_report.tcl
source flow/slice_check.tcl
source flow/stage_report.tcl
read_db $build/3_place.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
hold_slice_map_cells $build/slice_map.csv

# the tree is routed on M4 and above, so its wires are estimated as M5 (19 ohm/um) rather than
# at the platform's clock value of 51 ohm/um.
set_wire_rc -clock -layer M5

# clock tree
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
global_connect
detailed_placement

# the port budgets count from the mean arrival of the built tree, so the SDC is read again
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# timing repair
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# hold is repaired with the delay cells alone, taken off the dont-use list for this step, because
# plain buffers took three times as many cells (5,200) on the input registers.
set_dont_use [get_lib_cells {BUF*}]
unset_dont_use [get_lib_cells $small_hold_cells]
repair_timing -hold -hold_margin $hold_margin
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
unset_dont_use [get_lib_cells {BUF*}]
set_dont_use $dont_use_cells
global_connect

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose
check_slice_map $build/slice_map.csv 1.0
estimate_parasitics -placement

report_cts -out_file $build/reports/4_cts_tree.txt
report_stage 4_cts

write_db $build/4_cts.odb
