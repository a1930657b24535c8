source flow/cluster/load.tcl
read_db $build/5_1_groute.odb

# An output's port buffer leaves the port's old net, which keeps the port's name, on the
# driver's side. A written netlist would join that net with the port and give the port two
# drivers, so the net is renamed.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set twin [$block findNet [$bterm getName]]
  if {$twin ne "NULL" && [$twin getId] != [[$bterm getNet] getId]} {
    $twin rename [$bterm getName]_driver
    puts "net [$bterm getName] renamed [$bterm getName]_driver, apart from its port"
  }
}

# detailed route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
# The markers are written after each iteration as well, so that a run that does not converge
# shows where it is stuck. Past 24 iterations the router works on few markers at great cost;
# what it leaves is reported below and by the sign-off's routing and drc checks.
detailed_route -output_drc $build/reports/5_route_drc.rpt -drc_report_iter_step 1 -droute_end_iter 24 -verbose 1
global_connect
write_db $build/5_route.odb

# fill
# The filler beside a cell must carry that cell's threshold implant, so every flavour of the
# fill cells is offered.
set fill_masters {}
foreach flavour {L R SL} {
  lappend fill_masters {*}[string map [list _75t_L _75t_$flavour] $fill_cells]
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# final database, DEF and netlist
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $fill_masters $tap_cell] $build/6_final.v

set violations 0
if {[file exists $build/reports/5_route_drc.rpt]} {
  set violations [regexp -all -line {^\s*violation type:} [read [open $build/reports/5_route_drc.rpt]]]
}
puts "detailed route: $violations violations left"
