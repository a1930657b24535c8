source flow/cluster/load.tcl
read_db $build/5_1_groute.odb

# Rename the net left on the driver side of an output's port buffer, which still has the
# port's name. A written netlist would join it with the port and give the port two drivers.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set twin [$block findNet [$bterm getName]]
  if {$twin ne "NULL" && [$twin getId] != [[$bterm getNet] getId]} {
    $twin rename [$bterm getName]_driver
    puts "net [$bterm getName] renamed [$bterm getName]_driver, apart from its port"
  }
}

# SRAM clock feeds
# Move a branch copy whose feed to its SRAM leaf buffer runs over 40 um to midway between its
# driver and the leaf. In a probe the lowest SRAM's 253 um feed read 472 ps of slew at the
# leaf against 320. Halving the wires keeps the buffer count, so the clock comes no later and
# hold repair stands.
proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc net_source {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}
set dbu [$block getDbUnitsPerMicron]
set moves {}
foreach net [$block getNets] {
  if {![string match clk_sram_branch_*_net* [$net getName]]} {
    continue
  }
  set loads [lsearch -all -inline -not -exact [$net getITerms] [set driver [net_source $net]]]
  if {[llength $loads] != 1} {
    error "SRAM clock feed [$net getName] has [llength $loads] loads, not one"
  }
  lassign [pin_point $driver] x0 y0
  lassign [pin_point [lindex $loads 0]] x1 y1
  set length [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
  if {$length > 40.0} {
    set copy [$driver getInst]
    lassign [pin_point [net_source [[$copy findITerm A] getNet]]] xs ys
    lassign [list [expr {($xs + $x1) / 2}] [expr {($ys + $y1) / 2}]] xm ym
    lappend moves [list $copy $xm $ym]
    puts [format "SRAM clock feed %s, %.1f um: %s moves to (%.1f, %.1f) um" [$net getName] $length \
      [$copy getName] [expr {double($xm) / $dbu}] [expr {double($ym) / $dbu}]]
  }
}
if {[llength $moves] > 0} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
  global_route -start_incremental
  foreach move $moves {
    lassign $move copy xm ym
    $copy setLocation $xm $ym
    $copy setPlacementStatus PLACED
  }
  detailed_placement
  global_connect
  global_route -end_incremental -critical_nets_percentage 0
}

# detailed route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
# Markers are written every iteration to show where a run that does not converge is stuck.
# The router stops at 24 iterations because it works on few markers at great cost past that.
detailed_route -output_drc $build/reports/5_route_drc.rpt -drc_report_iter_step 1 -droute_end_iter 24 -verbose 1
global_connect
write_db $build/5_route.odb

# fill
# Offer every flavour of fill, because a filler must carry the implant of the cell beside it.
set fill_masters {}
foreach flavour {L R SL} {
  lappend fill_masters {*}[string map [list _75t_L _75t_$flavour] $fill_cells]
}
filler_placement $fill_masters
global_connect
check_placement -verbose

write_db $build/5_3_fill.odb

# Extract after the write, because extraction drops the router's patch wires from the database in
# memory (min-area and corner-spacing misses in run cluster-final-4). The flavour and hold stages
# read this SPEF instead of extracting.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/5_3_fill.spef

set violations 0
if {[file exists $build/reports/5_route_drc.rpt]} {
  set violations [regexp -all -line {^\s*violation type:} [read [open $build/reports/5_route_drc.rpt]]]
}
puts "detailed route: $violations violations left"
