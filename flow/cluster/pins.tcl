set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set pin_depth 0.3

proc layer_width {layer_name} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  return [expr {double([$layer getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc put_pin {name layer_name edge along} {
  global die_width die_height pin_depth
  set width [layer_width $layer_name]
  switch $edge {
    west  { set location [list [expr {$pin_depth / 2}] $along]; set size [list $pin_depth $width] }
    east  { set location [list [expr {$die_width - $pin_depth / 2}] $along]; set size [list $pin_depth $width] }
    south { set location [list $along [expr {$pin_depth / 2}]]; set size [list $width $pin_depth] }
    north { set location [list $along [expr {$die_height - $pin_depth / 2}]]; set size [list $width $pin_depth] }
  }
  place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -placed_status
}

proc tile_pin {bterm} {
  global tile_master
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne $tile_master} {
      continue
    }
    set box [$iterm getBBox]
    set layer_name [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list $iterm $layer_name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  return {}
}

set port_names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend port_names [$bterm getName]
  }
}
set placed [dict create]

# west, south and north ports facing their tile pins
foreach name $port_names {
  if {[regexp {^(dsp_|pi_code)} $name]} {
    set edge west
  } elseif {[regexp {^bus_in_} $name]} {
    set edge south
  } elseif {[regexp {^bus_out_} $name]} {
    set edge north
  } else {
    continue
  }
  set found [tile_pin [$block findBTerm $name]]
  if {$found eq ""} {
    error "port $name reaches no tile pin"
  }
  lassign $found iterm layer_name x y
  put_pin $name $layer_name $edge [expr {$edge eq "west" ? $y : $x}]
  dict set placed $name 1
}

# east ports on M4
# The host port, clk_ring and chain 9 go just south of the SRAM stack, next to the ring
# controller, because the stack blocks M4 along its height.
set grid [$block findTrackGrid [$tech findLayer M4]]
set tracks [lsort -integer -unique [$grid getGridY]]
proc track_at {y} {
  global tracks dbu
  return [lsearch -integer -sorted -bisect $tracks [expr {round($y * $dbu)}]]
}
proc put_east_group {names first_track step} {
  global tracks dbu placed
  set index $first_track
  foreach name $names {
    put_pin $name M4 east [expr {double([lindex $tracks $index]) / $dbu}]
    dict set placed $name 1
    incr index $step
  }
}

set south_group {}
set north_group {}
for {set chain 0} {$chain <= 8} {incr chain} {
  lappend south_group "scan_in\[$chain\]"
  lappend north_group "scan_out\[$chain\]"
}
put_east_group $south_group [track_at [expr {$core_bottom + 2.0}]] 2
put_east_group $north_group [track_at [expr {$core_top + 1.0}]] 2

set middle [track_at [expr {$die_height / 2.0}]]
foreach {name offset} {clk_core 0 rst_core_n -4 scan_en 4 test_mode 8} {
  put_east_group [list $name] [expr {$middle + $offset}] 1
}

set host_group {clk_ring rst_ring_n scan_in[9] scan_out[9]}
foreach name [lsort -dictionary $port_names] {
  if {[string match ring_* $name]} {
    lappend host_group $name
  }
}
# Spread the host group over every eighth track (34 um). On every second track its 89 pins
# took 8.5 um, and 2,851 of the router's 3,199 first-iteration markers lay within 20 um.
set stack_bottom [expr {[lindex [lsort -integer [lmap sram $srams {[$sram getBBox] yMin}]] 0] / double($dbu)}]
# the fault checks shift the group under the stack
set host_step 8
set host_shift [expr {[info exists ::env(HOST_GROUP_SHIFT)] ? $::env(HOST_GROUP_SHIFT) : 0}]
put_east_group $host_group [expr {[track_at [expr {$stack_bottom - $macro_halo}]] - $host_step * [llength $host_group] + $host_shift}] $host_step

foreach name $port_names {
  if {![dict exists $placed $name]} {
    error "port $name has no place in the pin plan"
  }
}

# no port under an SRAM
set halo_dbu [expr {round($macro_halo * $dbu)}]
set under_macro 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      foreach inst $srams {
        set macro [$inst getBBox]
        if {[$box xMax] > [$macro xMin] - $halo_dbu && [$box xMin] < [$macro xMax] + $halo_dbu
            && [$box yMax] > [$macro yMin] - $halo_dbu && [$box yMin] < [$macro yMax] + $halo_dbu} {
          puts "port [$bterm getName] lies under [$inst getName] or its halo"
          incr under_macro
        }
      }
    }
  }
}
if {$under_macro > 0} {
  error "$under_macro ports under an SRAM or its halo"
}

# ports on tracks
set off_track 0
set layer_tracks [dict create]
foreach name $port_names {
  set bpin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  if {![dict exists $layer_tracks [$layer getName]]} {
    set grid [$block findTrackGrid $layer]
    dict set layer_tracks [$layer getName] [lsort -integer -unique [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]]
  }
  if {$horizontal} {
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  if {[lsearch -integer -sorted [dict get $layer_tracks [$layer getName]] $centre] < 0} {
    puts "port $name on [$layer getName] is off its tracks"
    incr off_track
  }
}
if {$off_track > 0} {
  error "$off_track ports off their routing tracks"
}
puts "pins placed: [dict size $placed] of [llength $port_names]"
