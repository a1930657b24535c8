# clk_core trunk to the tiles
# The binary tree branches at 4, 2, 1 and 0.5 tile pitches, with n - 1 repeaters on a segment
# of n pitches, so every tile pin is reached through eight buffers and 7.5 pitches of wire.
# The SRAM clock pins are left open for the register tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
set core [$block getCoreArea]

set clock_net [[$block findBTerm clk_core] getNet]
set tile_pins [dict create]
set sram_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq $tile_master} {
    if {![regexp {g_lane\\?\[(\d+)\\?\]} [[$iterm getInst] getName] -> lane]} {
      error "tile [[$iterm getInst] getName] has no lane number"
    }
    dict set tile_pins $lane $iterm
  } elseif {[$master getName] eq $sram_master} {
    lappend sram_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
if {[dict size $tile_pins] != 16 || [llength $sram_pins] != 6} {
  error "clk_core reaches [dict size $tile_pins] tile pins and [llength $sram_pins] SRAM pins, expected 16 and 6"
}
foreach iterm [concat [dict values $tile_pins] $sram_pins $register_pins] {
  $iterm disconnect
}

# tile pin pitch
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set pin_y {}
for {set lane 0} {$lane < 16} {incr lane} {
  lappend pin_y [lindex [pin_centre [dict get $tile_pins $lane]] 1]
}
set pitch [expr {([lindex $pin_y 15] - [lindex $pin_y 0]) / 15.0}]
for {set lane 1} {$lane < 16} {incr lane} {
  if {[lindex $pin_y $lane] - [lindex $pin_y [expr {$lane - 1}]] != round($pitch)} {
    error "tile clock pins are not evenly spaced at lane $lane"
  }
}

# buffer columns east of the tiles' halo
set tile_right 0
foreach iterm [dict values $tile_pins] {
  set tile_right [expr {max($tile_right, [[[$iterm getInst] getBBox] xMax])}]
}
set column_start [expr {$tile_right + round($macro_halo * $dbu)}]
proc column_x {group} {
  global column_start site_dbu core trunk_column_step dbu
  set level [dict get {2 0 4 1 8 2 16 2} $group]
  set x [expr {$column_start + round(($level * $trunk_column_step + 0.5) * $dbu)}]
  return [expr {[$core xMin] + ($x - [$core xMin] + $site_dbu - 1) / $site_dbu * $site_dbu}]
}

set orient_at [dict create]
foreach core_row [$block getRows] {
  dict set orient_at [lindex [$core_row getOrigin] 1] [$core_row getOrient]
}

proc place_buffer {name net_name x y input_net} {
  global block trunk_master row_dbu core trunk_cells orient_at
  set inst [odb::dbInst_create $block $trunk_master $name]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_dbu * $row_dbu}]
  $inst setOrient [dict get $orient_at $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block $net_name]
  [$inst findITerm Y] connect $output_net
  $output_net setSigType CLOCK
  lappend trunk_cells $inst
  return $output_net
}

# node for tiles first to last
proc build_node {first last input_net} {
  global pin_y pitch tile_pins
  set group [expr {$last - $first + 1}]
  if {$group == 1} {
    [dict get $tile_pins $first] connect $input_net
    return
  }
  set y [expr {round(([lindex $pin_y $first] + [lindex $pin_y $last]) / 2.0)}]
  set node_net [place_buffer clk_trunk_${first}_$last clk_trunk_${first}_${last}_out [column_x $group] $y $input_net]
  set half [expr {$group / 2}]
  foreach {child_first child_last} [list $first [expr {$first + $half - 1}] [expr {$first + $half}] $last] {
    set child_y [expr {round(([lindex $pin_y $child_first] + [lindex $pin_y $child_last]) / 2.0)}]
    set step [expr {$child_y > $y ? $pitch : -$pitch}]
    set net $node_net
    for {set repeater 1} {$repeater < $half / 2} {incr repeater} {
      set name clk_trunk_${child_first}_${child_last}_r$repeater
      set net [place_buffer $name ${name}_out [column_x $half] [expr {round($y + $repeater * $step)}] $net]
    }
    build_node $child_first $child_last $net
  }
}

set trunk_cells {}
build_node 0 15 $clock_net

# register tap beside the root
set root [$block findInst clk_trunk_0_15]
lassign [$root getLocation] root_x root_y
set registers_net [place_buffer clk_core_tap clk_core_registers [expr {$root_x + [$trunk_master getWidth]}] $root_y $clock_net]
foreach iterm $register_pins {
  $iterm connect $registers_net
}
puts [format "clock trunk: %d buffers, pitch %.3f um, %d registers behind the tap, %d SRAM clock pins open" \
  [llength $trunk_cells] [expr {double($pitch) / $dbu}] [llength $register_pins] [llength $sram_pins]]
