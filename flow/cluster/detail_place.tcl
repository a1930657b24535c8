source flow/cluster/load.tcl
source flow/cluster/cell_report.tcl
source flow/cluster/timing_report.tcl
read_db $build/3_1_global.odb
read_sdc $::env(SDC_FILE)
source flow/cluster/flow_exceptions.tcl
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# electrical repair
estimate_parasitics -placement
repair_all_nets -max_wire_length $max_wire_length

# legalization
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# reports at ss, ideal clocks
set reports $build/reports
report_worst_slack -max > $reports/3_place_wns.txt
report_tns >> $reports/3_place_wns.txt
report_slack_by_kind $reports/3_place_slack.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/3_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_drv.txt
tee -file $reports/3_place_cells.txt [list report_cluster_cells "placed cluster, $top"]

# row utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stack_bottom [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set stack_bottom [expr {min($stack_bottom, [[$inst getBBox] yMin])}]
  }
}
set row_area(strip) 0.0
set row_area(stack) 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set area [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
  set row_area(strip) [expr {$row_area(strip) + $area}]
  if {[$box yMin] >= $stack_bottom} {
    set row_area(stack) [expr {$row_area(stack) + $area}]
  }
}
set cell_area(strip) 0.0
set cell_area(stack) 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area(strip) [expr {$cell_area(strip) + $area}]
  if {[lindex [$inst getLocation] 1] >= $stack_bottom} {
    set cell_area(stack) [expr {$cell_area(stack) + $area}]
  }
}
set utilization [open $reports/3_place_utilization.txt w]
foreach region {strip stack} label {"whole strip" "beside the SRAM stack"} {
  puts $utilization [format "%-24s rows %9.1f um2, cells %8.1f um2, utilization %5.1f%%" $label \
    $row_area($region) $cell_area($region) [expr {100.0 * $cell_area($region) / $row_area($region)}]]
}
close $utilization
puts [read [open $reports/3_place_utilization.txt]]

write_db $build/3_place.odb
