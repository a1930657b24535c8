set liberty_corners {ss tt ff}
source flow/cluster/load.tcl
source flow/cluster/cell_report.tcl
source flow/cluster/timing_report.tcl
source flow/cluster/stage_report.tcl
source flow/cluster/eco_route.tcl
read_db $build/6_2_flavour.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/cluster/flow_exceptions.tcl
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# The flavour stage changed no wire, so the ECO stage's extraction stands for its database.
estimate_parasitics -placement
foreach corner $liberty_corners {
  read_spef -corner $corner $build/6_1_eco.spef
}
set block [ord::get_db_block]
report_cluster_stage 6_3_before
open_eco

# hold on the extraction
# The ECO stage repaired hold on estimates for the nets it changed, and the extraction read
# tile outputs into u_monitor up to 35 ps short at FF (run cluster-final-3). Every corner is
# loaded, so that a delay cell that mends FF leaves TT and SS setup as they were.
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L}]
set_dont_use [get_lib_cells {BUF*}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
unset_dont_use [get_lib_cells {BUF*}]
set_dont_use $dont_use_cells
global_connect

set changed [legalise_and_route 6_3_hold]
estimate_changed $changed $build/6_1_eco.spef global_routing
report_cluster_stage 6_3_hold

# detailed route of the changed nets
# Only the nets whose pins changed or moved lose their wires, and the router takes up those
# with the rest in place.
set removed 0
foreach name $changed {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "6_4_route: wires of $removed changed nets removed"
detailed_route -output_drc $build/reports/6_4_route_drc.rpt -drc_report_iter_step 1 -droute_end_iter 24 -verbose 1
set violations 0
if {[file exists $build/reports/6_4_route_drc.rpt]} {
  set violations [regexp -all -line {^\s*violation type:} [read [open $build/reports/6_4_route_drc.rpt]]]
}
puts "6_4_route: $violations routing violations left"
if {$violations > 0} {
  error "6_4_route: $violations routing violations left"
}

# fill with the flavour of the cell beside it
set fill_masters {}
foreach flavour {L R SL} {
  lappend fill_masters {*}[string map [list _75t_L _75t_$flavour] $fill_cells]
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# final database, DEF and netlist
# The database is written before any extraction, which would drop the router's patch wires.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $fill_masters $tap_cell] $build/6_final.v
