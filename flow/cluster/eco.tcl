set liberty_corners {ss ff}
source flow/cluster/load.tcl
source flow/cluster/cell_report.tcl
source flow/cluster/timing_report.tcl
source flow/cluster/stage_report.tcl
source flow/cluster/eco_route.tcl
read_db $build/5_3_fill.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/cluster/flow_exceptions.tcl
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

read_routed_parasitics $build/5_3_fill.spef
report_cluster_stage 6_0_before
open_eco
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# trunk spacing
# Double the trunk's spacing, because coupling beside the SRAM stack (up to 32 fF a segment
# against 10 fF in the south) clocked tiles 12 to 15 up to 73 ps late at SS. Double width as
# well left 12 rectangles-only markers where the trunk meets the pins' narrow wires (run
# cluster-eco-2).
create_ndr -name clk_trunk_rule -spacing {M4:M7 *2}
set trunk_nets {}
set trunk_cells {}
foreach inst [$block getInsts] {
  if {[string match clk_trunk_* [$inst getName]]} {
    $inst setDoNotTouch 0
    lappend trunk_cells [$inst getName]
  }
}
foreach net [$block getNets] {
  if {[string match clk_trunk_* [$net getName]] || [$net getName] eq "clk_core"} {
    $net setDoNotTouch 0
    $net setNonDefaultRule [$block findNonDefaultRule clk_trunk_rule]
    lappend trunk_nets [$net getName]
  }
}
puts "trunk nets on the wide rule: [llength $trunk_nets]"

# leaf net splits
# The tree builder's leaf clusters spread up to 270 um along the strip, and their clock pins
# saw up to 243 ps of slew at TT against 60. Each leaf is cut into groups at most leaf_span
# long, and a group beyond leaf_reach of the leaf buffer gets a copy of it on the same input
# net, so the number of levels stays. Deeper nets go first so that their new buffers load the
# nets above.
set leaf_span 50.0
set leaf_reach 30.0
proc pin_point {iterm} {
  global dbu
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
proc clock_depth {net} {
  set depth 0
  while {[set driver [net_driver $net]] ne "NULL"} {
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
    incr depth
  }
  return $depth
}

set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getName] in $trunk_nets} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] eq "CORE" \
        && [[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers > 0} {
    lappend leaf_nets [list [clock_depth $net] [$net getName]]
  }
}

set split_count 0
set removed 0
foreach entry [lsort -integer -decreasing -index 0 $leaf_nets] {
  set net [$block findNet [lindex $entry 1]]
  set driver [net_driver $net]
  set leaf [$driver getInst]
  lassign [pin_point $driver] driver_x driver_y
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [pin_point $iterm] x y
    lappend sinks [list $y $x $iterm]
  }
  set sinks [lsort -real -index 0 $sinks]
  set low [lindex $sinks 0 0]
  set high [lindex $sinks end 0]
  set far 0.0
  foreach sink $sinks {
    set far [expr {max($far, abs([lindex $sink 0] - $driver_y) + abs([lindex $sink 1] - $driver_x))}]
  }
  if {$high - $low <= $leaf_span && $far <= $leaf_reach + $leaf_span / 2} {
    continue
  }
  set count [expr {int(ceil(($high - $low) / $leaf_span))}]
  set count [expr {max($count, 1)}]
  set step [expr {($high - $low) / $count + 1e-6}]
  set groups [dict create]
  foreach sink $sinks {
    dict lappend groups [expr {min($count - 1, int(([lindex $sink 0] - $low) / $step))}] $sink
  }
  set parent [[$leaf findITerm A] getNet]
  dict for {index members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set sum_y [expr {$sum_y + [lindex $member 0]}]
      set sum_x [expr {$sum_x + [lindex $member 1]}]
    }
    set centre_x [expr {$sum_x / [llength $members]}]
    set centre_y [expr {$sum_y / [llength $members]}]
    if {abs($centre_y - $driver_y) + abs($centre_x - $driver_x) <= $leaf_reach} {
      continue
    }
    set name clk_leaf_split_$split_count
    set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
    $buffer setLocation [expr {round($centre_x * $dbu)}] [expr {round($centre_y * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    foreach member $members {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $output
    }
    puts [format "leaf %s: %d pins from %.1f to %.1f um move to %s at (%.1f, %.1f)" [$net getName] [llength $members] \
      [lindex $members 0 0] [lindex $members end 0] $name $centre_x $centre_y]
    incr split_count
  }
  if {[llength [$net getITerms]] == 1} {
    [$leaf findITerm A] disconnect
    [$leaf findITerm Y] disconnect
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "leaf buffers added: $split_count, leaf buffers left without load and removed: $removed"
global_connect

set clock_changed [legalise_and_route 6_1_clock $trunk_nets]
foreach name $trunk_nets {
  [$block findNet $name] setDoNotTouch 1
}
foreach name $trunk_cells {
  [$block findInst $name] setDoNotTouch 1
}
# The trunk keeps its extraction until it is routed again, because the global router's
# estimate of its nets came out as bare pins (all 16 tile pins at 146 ps at SS in a trial).
set estimated {}
foreach name $clock_changed {
  if {$name ni $trunk_nets} {
    lappend estimated $name
  }
}
estimate_changed $estimated $build/5_3_fill.spef global_routing
report_cluster_stage 6_1_clock

# timing edits
global_route -start_incremental
set eco_before [net_pins]
set eco_masters [inst_masters]

# balance against the tiles
set clocks [clock_table $build/reports/6_2_balance.txt]
foreach corner {ss ff} {
  lassign [dict get $clocks $corner] register_mean tile_registers
  set gap($corner) [expr {$tile_registers - $register_mean - [dict get $eco_balance_target $corner]}]
}
proc driver_cell {net} {
  set driver [net_driver $net]
  return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
}

# chain from the tap back towards the port
proc delay_chain {} {
  set block [ord::get_db_block]
  set buffers {}
  set net [[[$block findInst clk_core_tap] findITerm A] getNet]
  while {[set driver [driver_cell $net]] ne "NULL" && [string match clk_core_delay_* [$driver getName]]} {
    lappend buffers $driver
    set net [[$driver findITerm A] getNet]
  }
  return $buffers
}

set chain [delay_chain]
foreach corner {ss ff} {
  set chain_step($corner) [expr {([pin_arrival clk_core_tap/A $corner] - [pin_arrival [[lindex $chain end] getName]/A $corner]) / [llength $chain]}]
}
set best 0
set best_miss inf
for {set change [expr {1 - [llength $chain]}]} {$change <= 10} {incr change} {
  set miss 0.0
  foreach corner {ss ff} {
    set miss [expr {max($miss, abs($gap($corner) - $change * $chain_step($corner)))}]
  }
  if {$miss < $best_miss} {
    set best $change
    set best_miss $miss
  }
}
foreach corner {ss ff} {
  puts [format "balance at %s: tiles %.1f ps from the target, %.1f ps a buffer" $corner $gap($corner) $chain_step($corner)]
}
puts "delay chain of [llength $chain] buffers changes by $best"

# delay buffer in front of one clock pin
# The resizer's insert_buffer stops here with EST-0104, since the parasitics are part extracted
# and part estimated, so the buffer goes in by odb and its nets are estimated with the others.
proc place_delay_buffer {master_name feed load_iterm x y name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  set kept [$feed isDoNotTouch]
  $feed setDoNotTouch 0
  $load_iterm disconnect
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $output
  $load_iterm connect $output
  $feed setDoNotTouch $kept
  $output setDoNotTouch $kept
  return $buffer
}

set tap [$block findInst clk_core_tap]
for {set index 0} {$index > $best} {incr index -1} {
  set last [lindex [delay_chain] 0]
  set input [[$last findITerm A] getNet]
  set output [[$last findITerm Y] getNet]
  $input setDoNotTouch 0
  $output setDoNotTouch 0
  [$tap findITerm A] disconnect
  [$last findITerm A] disconnect
  [$last findITerm Y] disconnect
  odb::dbInst_destroy $last
  odb::dbNet_destroy $output
  [$tap findITerm A] connect $input
}
for {set index 0} {$index < $best} {incr index} {
  set feed [[$tap findITerm A] getNet]
  $feed setDoNotTouch 0
  lassign [$tap getLocation] tap_x tap_y
  place_delay_buffer $delay_buffer $feed [$tap findITerm A] $tap_x \
    [expr {$tap_y + round(($index + 1) * $row_height * $dbu)}] clk_core_delay_eco_$index
}
foreach buffer [delay_chain] {
  [[$buffer findITerm A] getNet] setDoNotTouch 1
  [[$buffer findITerm Y] getNet] setDoNotTouch 1
}
foreach corner {ss ff} {
  lassign [dict get [clock_table $build/reports/6_2_balance_after.txt] $corner] register_mean tile_registers
  puts [format "balance at %s after the change: tiles %.1f ps from the top's mean" $corner [expr {$tile_registers - $register_mean}]]
}

# port registers
# Registers on port paths must lie within 50 ps of the clock's mean at every corner. A late one
# beyond port_window at SS gets its own clock buffer on the ancestor net that brings it closest
# to the mean, and an early one gets delay buffers. Scan controls and resets are static or
# asynchronous in every sign-off mode and are left out.
set port_window 20.0
set port_registers {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_full_name $port] in {clk_core clk_ring scan_en test_mode rst_core_n rst_ring_n}} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] getType] eq "CORE" && [$inst findITerm CLK] ne "NULL"} {
      lappend port_registers [$inst getName]
    }
  }
}
lassign [::clock_arrival::measure clk_core] name register_pins means
set mean_ss [sta::time_sta_ui [dict get $means ss]]
set core_registers [dict create]
foreach pin [dict keys $register_pins] {
  dict set core_registers [[sta::sta_to_db_inst [$pin instance]] getName] 1
}
set core_port_registers {}
foreach name [lsort -unique $port_registers] {
  if {[dict exists $core_registers $name]} {
    lappend core_port_registers $name
  }
}
set port_registers $core_port_registers
set port_index 0
foreach inst_name $port_registers {
  set inst [$block findInst $inst_name]
  set clock_pin [$inst findITerm CLK]
  set pin_name $inst_name/CLK
  set arrival [pin_arrival $pin_name ss]
  if {abs($arrival - $mean_ss) <= $port_window} {
    puts [format "port register %s: %.1f ps at SS, mean %.1f ps" $inst_name $arrival $mean_ss]
    continue
  }
  lassign [$inst getLocation] x y
  set leaf [driver_cell [$clock_pin getNet]]
  if {$arrival > $mean_ss} {
    set old_net [$clock_pin getNet]
    set name clk_port_leaf_$port_index
    set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    $clock_pin disconnect
    $clock_pin connect $output
    set best ""
    set net [[$leaf findITerm A] getNet]
    while {![$net isDoNotTouch] && [set driver [driver_cell $net]] ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
      [$buffer findITerm A] connect $net
      set trial [pin_arrival $pin_name ss]
      [$buffer findITerm A] disconnect
      if {$best eq "" || abs($trial - $mean_ss) < abs($best_arrival - $mean_ss)} {
        set best $net
        set best_arrival $trial
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$best eq "" || abs($best_arrival - $mean_ss) >= abs($arrival - $mean_ss)} {
      $clock_pin disconnect
      $clock_pin connect $old_net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      puts [format "port register %s: %.1f ps at SS, mean %.1f ps, no earlier net comes closer" $inst_name $arrival $mean_ss]
      continue
    }
    [$buffer findITerm A] connect $best
    puts [format "port register %s: %.1f ps at SS, mean %.1f ps, %s from %s, %.1f ps" $inst_name $arrival \
      $mean_ss $name [$best getName] $best_arrival]
  } else {
    set count [expr {int(round(($mean_ss - $arrival) / $chain_step(ss)))}]
    for {set index 0} {$index < $count} {incr index} {
      place_delay_buffer $delay_buffer [$clock_pin getNet] $clock_pin $x $y clk_port_delay_${port_index}_$index
    }
    puts [format "port register %s: %.1f ps at SS, mean %.1f ps, %d delay buffers" $inst_name $arrival $mean_ss $count]
  }
  incr port_index
}
foreach inst_name $port_registers {
  set pin_name $inst_name/CLK
  puts [format "port register %s after the change: %.1f ps at SS, %.1f ps at FF" $inst_name [pin_arrival $pin_name ss] [pin_arrival $pin_name ff]]
}

# timing repair
foreach name [changed_nets] {
  if {$name ni $trunk_nets} {
    lappend estimated $name
  }
}
set estimated [lsort -unique $estimated]
estimate_changed $estimated $build/5_3_fill.spef placement
repair_all_nets -max_wire_length $max_wire_length
repair_timing -setup -repair_tns 100 -skip_buffer_removal
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L}]
set_dont_use [get_lib_cells {BUF*}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
unset_dont_use [get_lib_cells {BUF*}]
set_dont_use $dont_use_cells
repair_timing -setup -repair_tns 100 -skip_buffer_removal
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L}]
set_dont_use [get_lib_cells {BUF*}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
unset_dont_use [get_lib_cells {BUF*}]
set_dont_use $dont_use_cells
global_connect

set changed [legalise_and_route 6_2_timing]
foreach name $changed {
  if {$name ni $trunk_nets} {
    lappend estimated $name
  }
}
estimate_changed [lsort -unique $estimated] $build/5_3_fill.spef global_routing
report_cluster_stage 6_2_timing
route_again 6_3_route
write_db $build/6_1_eco.odb

# Extract after the write, because extraction drops the router's patch wires from the
# database in memory. The next stage reads this SPEF instead of extracting.
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/6_1_eco.spef
