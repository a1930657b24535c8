# Interface paths with their clock paths
# Writes the worst paths between the top and the tiles, setup at SS and hold at FF, with the clock
# paths expanded and the reconvergence credit, for a database of the tree stage on
# (INTERFACE_DB, default 5_1_groute.odb) on placement or global-route estimates, or on the SPEF
# named by INTERFACE_SPEF. It changes nothing. Run as
#   make cluster_interface_report [INTERFACE_DB=...] [INTERFACE_SPEF=...]
set liberty_corners {ss ff}
source flow/cluster/load.tcl
set db_name [expr {[info exists ::env(INTERFACE_DB)] && $::env(INTERFACE_DB) ne "" ? $::env(INTERFACE_DB) : "5_1_groute.odb"}]
if {![file exists $build/$db_name]} {
  error "interface report: $build/$db_name not found"
}
read_db $build/$db_name
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/cluster/flow_exceptions.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

set spef [expr {[info exists ::env(INTERFACE_SPEF)] ? $::env(INTERFACE_SPEF) : ""}]
if {$spef ne ""} {
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
  set source "SPEF $spef"
} elseif {[string match 5_* $db_name]} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
  global_route -critical_nets_percentage 0
  estimate_parasitics -global_routing
  set source "global-route estimate"
} else {
  estimate_parasitics -placement
  set source "placement estimate"
}

set tile_pins [get_pins g_lane*/*]
if {[llength $tile_pins] == 0} {
  error "interface report: no tile pins found"
}
set report_file $build/reports/[file rootname $db_name]_interface.txt
set report [open $report_file w]
puts $report "interface paths of $db_name on the $source"
close $report
foreach {side scene label} {max ss {setup at SS} min ff {hold at FF}} {
  foreach {direction args} [list {top to tile} [list -to $tile_pins] {tile to top} [list -from $tile_pins]] {
    set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 3 -endpoint_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
      error "interface report: no $direction paths for $label"
    }
    set report [open $report_file a]
    puts $report "\n=== $label, $direction: [llength $paths] worst paths ==="
    close $report
    report_checks -path_delay $side -scenes $scene -group_path_count 3 -endpoint_path_count 1 {*}$args \
      -format full_clock_expanded -digits 1 >> $report_file
  }
}
puts "interface report written to $report_file"
