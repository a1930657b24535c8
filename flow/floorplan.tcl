source flow/load.tcl
read_db $build/2_1_scan.odb
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
# the synthesis buffers are left out of the area, since global placement removes them. One empty
# row is kept inside the die at the south and north edges, because pdngen drops the vias of a rail
# on the die edge.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set core_area [expr {$cell_area * $growth_allowance / $core_utilization}]
set core_height [expr {($band_rows * $symbol_bands + $bus_band_rows) * $row_height}]
set width_grid [expr {8 * $site_width}]
set core_width [expr {ceil($core_area / $core_height / $width_grid) * $width_grid}]

# bus band
# the band must hold every bus flop and its inverter at the target utilization within the bus
# span, which leaves two M5 tracks to each ring, monitor and scan pin at the east end plus a tenth
# for the straps.
set bus_bits 0
set east_pins 0
foreach bterm [$block getBTerms] {
  if {[string match bus_in* [$bterm getName]]} {
    incr bus_bits
  } elseif {[regexp {^(ring|mon|scan)_in} [$bterm getName]]} {
    incr east_pins
  }
}
set db [ord::get_db]
set bit_width [expr {double([[$db findMaster SDFHx1_ASAP7_75t_L] getWidth] + [[$db findMaster INVx1_ASAP7_75t_L] getWidth]) / $dbu}]
set bus_span [expr {$core_width - $east_pins * 2 * 0.048 * 1.1 - 2.0}]
set needed_rows [expr {int(ceil($bus_bits * $bit_width / $core_utilization / $bus_span))}]
if {$needed_rows > $bus_band_rows} {
  error "the bus band needs $needed_rows rows, the settings give $bus_band_rows"
}
puts [format "outline: cell area %.1f um2, core %.3f x %.3f um, %d rows per band, %d bus rows, utilization %.3f" \
  $cell_area $core_width $core_height $band_rows $bus_band_rows [expr {$cell_area / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $core_width [expr {$core_height + 2 * $row_height}]] \
  -core_area [list 0 $row_height $core_width [expr {$core_height + $row_height}]]
odb::dbIntProperty_create $block bus_band_rows $bus_band_rows
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# one tie cell per load, next to it
foreach tie [list $tie_high_cell $tie_low_cell] {
  lassign $tie cell pin
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$pin
}

source flow/pins.tcl

write_db $build/2_2_floorplan.odb
