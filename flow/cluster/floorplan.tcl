source flow/cluster/load.tcl
read_db $build/2_1_scan.odb
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# dictionary order puts lane 10 after lane 9
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

set tiles [instances_of $tile_master]
set srams [instances_of $sram_master]
if {[llength $tiles] != 16 || [llength $srams] != 6} {
  error "expected 16 tiles and 6 SRAMs, found [llength $tiles] and [llength $srams]"
}
set tile_width [microns [[$db findMaster $tile_master] getWidth]]
set tile_height [microns [[$db findMaster $tile_master] getHeight]]
set sram_width [microns [[$db findMaster $sram_master] getWidth]]
set sram_height [microns [[$db findMaster $sram_master] getHeight]]

# strip width
# The strip between the tile and SRAM halos holds the top's cells with the growth allowance,
# and hold buffers for every SRAM input, at the core utilization target.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set sram_inputs 0
foreach mterm [[$db findMaster $sram_master] getMTerms] {
  if {[$mterm getIoType] eq "INPUT"} {
    incr sram_inputs
  }
}
set hold_master [$db findMaster [lindex $buffer_cell 0]]
set hold_area [expr {6 * $sram_inputs * $sram_hold_buffers * [microns [$hold_master getWidth]] * [microns [$hold_master getHeight]]}]
# Stack the SRAMs on a 2.16 um grid, the least common multiple of the row height and the M4
# pitch, because their M4 pins sit 12 nm above the origin modulo the 48 nm pitch. At a pitch
# of whole rows (42.12 um) every pin missed its track and pin access failed (DRT-0418,
# DRT-0419). The fault checks override the grid.
proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
set row_dbu [expr {round($row_height * $dbu)}]
set m4_pitch_dbu [expr {round(0.048 * $dbu)}]
set sram_grid [expr {double($row_dbu / [gcd $row_dbu $m4_pitch_dbu] * $m4_pitch_dbu) / $dbu}]
if {[info exists ::env(SRAM_GRID)]} {
  set sram_grid $::env(SRAM_GRID)
}
set sram_pitch [expr {ceil($sram_height / $sram_grid - 1e-6) * $sram_grid}]
set stack_height [expr {6 * $sram_pitch}]
set sram_sites [expr {ceil($sram_width / $site_width) * $site_width}]
set logic_width [expr {($cell_area * $growth_allowance + $hold_area) / $core_utilization / $stack_height}]
set strip_width [expr {ceil(($logic_width + 2 * $macro_halo + $sram_sites) / $strip_grid) * $strip_grid}]

# outline
# The channels below tile 0 and above tile 15 lie outside the core and turn the ring, monitor
# and scan wires into the strip. The west margin leads each west port straight to its tile
# pin. The fault checks override the tile grid.
if {[info exists ::env(TILE_GRID)]} {
  set tile_grid $::env(TILE_GRID)
}
set tile_pitch [expr {ceil($tile_height / $tile_grid - 1e-6) * $tile_grid}]
set core_width [expr {$tile_width + $strip_width}]
set core_height [expr {15 * $tile_pitch + $tile_height}]
set core_left $west_margin
set core_bottom $channel_height
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_width $core_right
set die_height [expr {$core_top + $channel_height}]
puts [format "outline: top cell area %.1f um2, hold allowance %.1f um2, logic width %.2f um, strip %.3f um" \
  $cell_area $hold_area $logic_width $strip_width]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um at (%.3f, %.3f)" \
  $die_width $die_height $core_width $core_height $core_left $core_bottom]
puts [format "outline: tile pitch %.3f um, channels between tiles %.3f um" $tile_pitch [expr {$tile_pitch - $tile_height}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Place macros by hand, because place_macro would shift them onto their pins' tracks and off
# the rows.
proc place_on_grid {inst x y} {
  global dbu site_width row_height core_left core_bottom
  set site [expr {round($site_width * $dbu)}]
  set row [expr {round($row_height * $dbu)}]
  set origin_x [expr {round($core_left * $dbu)}]
  set origin_y [expr {round($core_bottom * $dbu)}]
  set x [expr {round($x * $dbu) - $origin_x}]
  set y [expr {round($y * $dbu) - $origin_y}]
  if {$x % $site != 0 || $y % $row != 0} {
    error "[$inst getName] is off the placement grid"
  }
  $inst setOrient R0
  $inst setLocation [expr {$origin_x + $x}] [expr {$origin_y + $y}]
  $inst setPlacementStatus FIRM
}

# tile column, tile 0 at the south
set lane 0
foreach tile $tiles {
  if {![regexp {g_lane\\?\[(\d+)\\?\]} [$tile getName] -> index] || $index != $lane} {
    error "tile [$tile getName] is out of lane order"
  }
  place_on_grid $tile $core_left [expr {$core_bottom + $lane * $tile_pitch}]
  incr lane
}

# SRAM stack at the north end of the strip, pins facing west
set sram_left [expr {$core_right - $sram_sites}]
set sram_top_slot [expr {$core_bottom + floor(($core_top - $sram_pitch - $core_bottom) / $sram_grid + 1e-6) * $sram_grid}]
set slot 0
foreach sram $srams {
  place_on_grid $sram $sram_left [expr {$sram_top_slot - $slot * $sram_pitch}]
  incr slot
}
puts [format "SRAM stack: pitch %.3f um on a grid of %.3f um, top slot at %.3f um" $sram_pitch $sram_grid $sram_top_slot]

# SRAM pins on tracks
set sram_off_track 0
set sram_pins 0
set sram_tracks [dict create]
foreach sram $srams {
  lassign [$sram getLocation] origin_x origin_y
  foreach mterm [[$sram getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
          continue
        }
        set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
        if {![dict exists $sram_tracks [$layer getName]]} {
          set grid [$block findTrackGrid $layer]
          dict set sram_tracks [$layer getName] [lsort -integer -unique [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]]
        }
        set centre [expr {$horizontal ? $origin_y + ([$box yMin] + [$box yMax]) / 2 : $origin_x + ([$box xMin] + [$box xMax]) / 2}]
        incr sram_pins
        if {[lsearch -integer -sorted [dict get $sram_tracks [$layer getName]] $centre] < 0} {
          incr sram_off_track
        }
      }
    }
  }
}
if {$sram_pins == 0} {
  error "no SRAM signal pin shapes found"
}
if {$sram_off_track > 0} {
  error "$sram_off_track of $sram_pins SRAM pins off their routing tracks"
}
puts "SRAM signal pins on their tracks: $sram_pins of $sram_pins"
foreach inst [concat $tiles $srams] {
  set box [$inst getBBox]
  puts [format "  %-48s %-16s (%9.3f, %9.3f) %s" [$inst getName] [[$inst getMaster] getName] \
    [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]
}

# one tie cell per load, next to it
foreach tie [list $tie_high_cell $tie_low_cell] {
  lassign $tie cell pin
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$pin
}

source flow/cluster/pins.tcl

write_db $build/2_2_floorplan.odb
