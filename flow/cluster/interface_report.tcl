# Interface paths with their clock paths
# Writes the worst paths between the top and the tiles, setup at SS and hold at FF, with the clock
# paths expanded and the reconvergence credit, and how each part of the clock paths scales from FF
# to SS, for a database of the tree stage on
# (INTERFACE_DB, default 5_1_groute.odb) on placement or global-route estimates, or on the SPEF
# named by INTERFACE_SPEF. It changes nothing. Run as
#   make cluster_interface_report [INTERFACE_DB=...] [INTERFACE_SPEF=...]
set liberty_corners {ss ff}
source flow/cluster/load.tcl
source flow/cluster/stage_report.tcl
set db_name [expr {[info exists ::env(INTERFACE_DB)] && $::env(INTERFACE_DB) ne "" ? $::env(INTERFACE_DB) : "5_1_groute.odb"}]
if {![file exists $build/$db_name]} {
  error "interface report: $build/$db_name not found"
}
read_db $build/$db_name
set ::clock_tree_built 1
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
# after the parasitics, because each port budget refers to the register nearest the mean clock
# arrival on them
read_sdc $::env(SDC_FILE)
source flow/cluster/flow_exceptions.tcl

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

# clock path parts
# Each part at SS and FF, midway between early and late arrival, with the ratio of the two: the
# trunk from the port to the tile pins (their mean), the tile's own tree as its view gives it, the
# tap's delay chain from the port to the tap's input, and the tap and register tree from there to
# the top registers' mean. A part whose ratio differs from the others moves the tiles' offset
# from the top's mean between corners.
set block [ord::get_db_block]
set chain_cells {}
set net [[[$block findInst clk_core_tap] findITerm A] getNet]
while {[$net getBTerms] eq ""} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "interface report: net [$net getName] in the tap chain has no driver"
  }
  lappend chain_cells [[$driver getMaster] getName]
  set net [[$driver findITerm A] getNet]
}
set parts [dict create]
lassign [::clock_arrival::measure clk_core] name register_pins means
foreach corner {ss ff} {
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} {
      lappend pins [pin_arrival "[$inst getName]/clk_core" $corner]
    }
  }
  if {[llength $pins] != 16} {
    error "interface report: [llength $pins] tile clock pins found, expected 16"
  }
  set trunk [expr {[tcl::mathop::+ {*}$pins] / 16.0}]
  set tile_tree [tile_insertion_delay $corner]
  set chain [pin_arrival clk_core_tap/A $corner]
  set register_mean [sta::time_sta_ui [dict get $means $corner]]
  dict set parts "trunk, port to tile pins" $corner $trunk
  dict set parts "tile tree, from the view" $corner $tile_tree
  dict set parts "tile registers" $corner [expr {$trunk + $tile_tree}]
  dict set parts "tap chain, port to tap input" $corner $chain
  dict set parts "tap and register tree" $corner [expr {$register_mean - $chain}]
  dict set parts "top registers' mean" $corner $register_mean
  dict set parts "tile registers from the top's mean" $corner [expr {$trunk + $tile_tree - $register_mean}]
}
set report [open $report_file a]
puts $report "\n=== clock path parts ==="
puts $report [format "%-40s %9s %9s %7s" part "SS, ps" "FF, ps" "SS/FF"]
dict for {part values} $parts {
  set ss_value [dict get $values ss]
  set ff_value [dict get $values ff]
  set ratio -
  if {$ss_value > 1.0 && $ff_value > 1.0} {
    set ratio [format %.3f [expr {$ss_value / $ff_value}]]
  }
  puts $report [format "%-40s %9.1f %9.1f %7s" $part $ss_value $ff_value $ratio]
}
puts $report "tap chain cells, port to tap: [lreverse $chain_cells]"
close $report
puts "interface report written to $report_file"
