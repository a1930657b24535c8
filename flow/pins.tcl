set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set band_height [expr {double([$core dy]) / $dbu / $symbol_bands}]

proc track_list {layer_name axis} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set tracks {}
  foreach track [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}] {
    lappend tracks [expr {double($track) / $dbu}]
  }
  return [lsort -real -unique $tracks]
}

# tracks clear of the strap pairs, with room for wide-metal spacing
# the strap offset is taken as the centre of the first strap, from the core origin.
proc free_tracks {tracks layer_name origin} {
  global strap_width strap_spacing strap_pitch strap_offset
  if {![info exists strap_pitch($layer_name)]} {
    return $tracks
  }
  set clearance 0.1
  set pair_width [expr {2 * $strap_width($layer_name) + $strap_spacing($layer_name)}]
  set free {}
  foreach track $tracks {
    set phase [expr {fmod($track - $origin - $strap_offset($layer_name) + $strap_width($layer_name) / 2, $strap_pitch($layer_name))}]
    if {$phase < 0} {
      set phase [expr {$phase + $strap_pitch($layer_name)}]
    }
    if {$phase > $pair_width + $clearance && $phase < $strap_pitch($layer_name) - $clearance} {
      lappend free $track
    }
  }
  return $free
}

# nearest free track to each wish, in order and a minimum gap apart
proc assign_tracks {tracks wishes gap} {
  set result {}
  set last -1e9
  set index 0
  set count [llength $tracks]
  foreach wish [lsort -real -index 1 $wishes] {
    lassign $wish name target
    while {$index < $count && [lindex $tracks $index] < $last + $gap - 1e-6} {
      incr index
    }
    if {$index >= $count} {
      error "no track left for pin $name"
    }
    while {$index + 1 < $count && abs([lindex $tracks [expr {$index + 1}]] - $target) < abs([lindex $tracks $index] - $target)} {
      incr index
    }
    set last [lindex $tracks $index]
    lappend result $name $last
    incr index
  }
  return $result
}

# pin by the point where it meets the die edge
proc put_pin {name layer_name x y} {
  global die_width die_height
  set width [expr {double([[[[ord::get_db] getTech] findLayer $layer_name] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set length 0.3
  if {$layer_name eq "M5"} {
    set size [list $width $length]
    set y [expr {$y == 0 ? $length / 2 : $die_height - $length / 2}]
  } else {
    set size [list $length $width]
    set x [expr {$x == 0 ? $length / 2 : $die_width - $length / 2}]
  }
  place_pin -pin_name $name -layer $layer_name -location [list $x $y] -pin_size $size -placed_status
}

set port_names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend port_names [$bterm getName]
  }
}
set placed [dict create]

# west edge, each symbol in its band
# only the two decision bits of a symbol use M6, because the M6 straps leave a band as few as
# 8 free tracks. The code and controls sit between symbols 31 and 32.
set west(M4) {}
set west(M6) {}
foreach name $port_names {
  if {[regexp {^dsp_sample\[(\d+)\]$} $name -> bit]} {
    set symbol [expr {$bit / 8}]
    set slot [expr {$bit % 8}]
  } elseif {[regexp {^dsp_decision\[(\d+)\]$} $name -> bit]} {
    set symbol [expr {$bit / 2}]
    set slot [expr {8 + $bit % 2}]
  } else {
    continue
  }
  set layer_name [expr {$slot < 8 ? "M4" : "M6"}]
  set fraction [expr {$slot < 8 ? ($slot + 0.5) / 8.0 : 0.25 + 0.5 * ($slot - 8)}]
  lappend west($layer_name) [list $name [expr {$core_bottom + ($symbol + $fraction) * $band_height}]]
}
set middle {}
foreach name [lsort -dictionary $port_names] {
  if {[regexp {^(pi_code\[\d+\]|dsp_tap1_sign|dsp_valid)$} $name]} {
    lappend middle $name
  }
}
set slot 0
foreach name $middle {
  set layer_name [expr {$slot % 2 == 0 ? "M4" : "M6"}]
  set offset [expr {($slot - ([llength $middle] - 1) / 2.0) * $band_height / 10.0}]
  lappend west($layer_name) [list $name [expr {$core_bottom + $symbol_bands / 2 * $band_height + $offset}]]
  incr slot
}
foreach layer_name {M4 M6} {
  set tracks [track_list $layer_name y]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set tracks [free_tracks $tracks $layer_name $core_bottom]
  foreach {name y} [assign_tracks $tracks $west($layer_name) [expr {2 * $pitch}]] {
    put_pin $name $layer_name 0 $y
    dict set placed $name 1
  }
}

# south and north edges
# the tiles abut, so a north pin lies exactly above its south pin. Ring, monitor and scan pins
# take the east end, and the bus spreads over the rest.
foreach name [lsort -dictionary $port_names] {
  if {[regexp {^(bus|ring|mon|scan)_in(.*)$} $name -> group rest]} {
    set partner ${group}_out$rest
    if {$partner ni $port_names} {
      error "south pin $name has no north partner $partner"
    }
    lappend pairs($group) [list $name $partner]
  }
}
set vertical_tracks [track_list M5 x]
set pitch [expr {[lindex $vertical_tracks 1] - [lindex $vertical_tracks 0]}]
set vertical_tracks [free_tracks $vertical_tracks M5 [expr {double([$core xMin]) / $dbu}]]
set margin 1.0
set usable {}
foreach x $vertical_tracks {
  if {$x > $margin && $x < $die_width - $margin} {
    lappend usable $x
  }
}

set east_pairs [concat $pairs(ring) $pairs(mon) $pairs(scan)]
set east_x {}
set index [expr {[llength $usable] - 1}]
foreach pair $east_pairs {
  lappend east_x [lindex $usable $index]
  incr index -2
}
set east_x [lsort -real $east_x]
foreach pair $east_pairs x $east_x {
  lassign $pair south north
  put_pin $south M5 $x 0
  put_pin $north M5 $x $die_height
  dict set placed $south 1
  dict set placed $north 1
}

set bus_pairs [lsort -dictionary -index 0 $pairs(bus)]
set valid_pair [lsearch -exact -inline -index 0 $bus_pairs bus_in_valid]
set bus_pairs [concat [lsearch -exact -all -inline -not -index 0 $bus_pairs bus_in_valid] [list $valid_pair]]
set bus_west [lindex $usable 0]
set bus_east [expr {[lindex $east_x 0] - 4 * $pitch}]
set step [expr {($bus_east - $bus_west) / [llength $bus_pairs]}]
set wishes {}
set bit 0
foreach pair $bus_pairs {
  lappend wishes [list [lindex $pair 0] [expr {$bus_west + ($bit + 0.5) * $step}]]
  incr bit
}
foreach {south x} [assign_tracks $usable $wishes [expr {2 * $pitch}]] {
  set north [lindex [lsearch -exact -inline -index 0 $bus_pairs $south] 1]
  put_pin $south M5 $x 0
  put_pin $north M5 $x $die_height
  dict set placed $south 1
  dict set placed $north 1
}

# east edge, at mid-height
set tracks [track_list M4 y]
set middle_index [lsearch -real -sorted -bisect $tracks [expr {$die_height / 2.0}]]
foreach {name offset} {clk_core 0 rst_core_n -4 scan_en 4 test_mode 8} {
  put_pin $name M4 $die_width [lindex $tracks [expr {$middle_index + $offset}]]
  dict set placed $name 1
}

foreach name $port_names {
  if {![dict exists $placed $name]} {
    error "port $name has no place in the pin plan"
  }
}
puts "pins placed: [dict size $placed] of [llength $port_names]"
