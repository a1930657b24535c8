source flow/cluster/load.tcl
read_db $build/2_2_floorplan.odb

# taps
# Cut the rows of the channels between tiles, which carry wires only, so that no tap, fill or
# rail stands between two tile edges.
set tile_bottoms {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    lappend tile_bottoms [[$inst getBBox] yMin]
  }
}
set tile_bottoms [lsort -integer $tile_bottoms]
set tile_height [[[ord::get_db] findMaster $tile_master] getHeight]
set channel [expr {double([lindex $tile_bottoms 1] - [lindex $tile_bottoms 0] - $tile_height) / [[ord::get_db_block] getDbUnitsPerMicron]}]
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $channel

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name cluster -voltage_domains CORE -pins M9
add_pdn_stripe -grid cluster -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid cluster -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer_name {M5 M6 M7 M8 M9} {
  add_pdn_stripe -grid cluster -layer $layer_name -width $strap_width($layer_name) \
    -spacing $strap_spacing($layer_name) -pitch $strap_pitch($layer_name) -offset $strap_offset($layer_name)
}
add_pdn_connect -grid cluster -layers {M1 M2}
add_pdn_connect -grid cluster -layers {M2 M5}
add_pdn_connect -grid cluster -layers {M5 M6}
# V6 and V8 arrays need a wider cut pitch than the default for the deck's spacing
add_pdn_connect -grid cluster -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid cluster -layers {M7 M8}
add_pdn_connect -grid cluster -layers {M8 M9} -cut_pitch 0.114

# tile grid
define_pdn_grid -name tiles -macro -cells $tile_master -grid_over_boundary
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAM grid to their M4 stripes
define_pdn_grid -name srams -macro -cells $sram_master -grid_over_boundary
add_pdn_stripe -grid srams -layer M5 -width $strap_width(M5) -spacing $strap_spacing(M5) \
  -pitch $sram_strap_pitch(M5) -offset 0.5
add_pdn_stripe -grid srams -layer M6 -width $strap_width(M6) -spacing $strap_spacing(M6) \
  -pitch $strap_pitch(M6) -offset $strap_offset(M6)
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078
pdngen

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# bump sites
# The nets alternate every half pitch and the second column starts with the other net.
set bumps [open $build/reports/2_3_bumps.csv w]
puts $bumps "net,x_um,y_um,size_um,layer"
set count 0
for {set column 0} {$column < $bump_columns} {incr column} {
  set x [expr {$die_width * (2 * $column + 1) / (2.0 * $bump_columns)}]
  set step 0
  for {set y [expr {$bump_pitch / 2}]} {$y + $bump_size / 2 <= $die_height} {set y [expr {$y + $bump_pitch / 2}]} {
    set net_name [expr {($step + $column) % 2 ? "VSS" : "VDD"}]
    puts $bumps [format "%s,%.3f,%.3f,%.1f,M9" $net_name $x $y $bump_size]
    incr step
    incr count
  }
}
close $bumps
puts "bump sites: $count, listed in $build/reports/2_3_bumps.csv"

# no signal pin on a strap
# Each layer's straps get a common extent so that the thousands of pins outside it are
# skipped quickly.
set clearance [expr {round($dbu * 0.032)}]
set straps [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict lappend straps [[$wire getTechLayer] getName] [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}
set extent [dict create]
dict for {layer_name boxes} $straps {
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  dict set extent $layer_name [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
}
set clashes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer_name [[$box getTechLayer] getName]
      if {![dict exists $extent $layer_name]} {
        continue
      }
      lassign [dict get $extent $layer_name] x0 y0 x1 y1
      if {[$box xMin] > $x1 || [$box xMax] < $x0 || [$box yMin] > $y1 || [$box yMax] < $y0} {
        continue
      }
      foreach strap [dict get $straps $layer_name] {
        lassign $strap x0 y0 x1 y1
        if {[$box xMin] < $x1 + $clearance && [$box xMax] > $x0 - $clearance
            && [$box yMin] < $y1 + $clearance && [$box yMax] > $y0 - $clearance} {
          puts "pin [$bterm getName] on $layer_name touches a strap"
          incr clashes
        }
      }
    }
  }
}
if {$clashes > 0} {
  error "$clashes signal pins touch supply straps"
}

write_db $build/2_3_pdn.odb
