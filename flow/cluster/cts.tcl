set liberty_corners {ss ff}
source flow/cluster/load.tcl
source flow/cluster/cell_report.tcl
source flow/cluster/timing_report.tcl
source flow/cluster/stage_report.tcl
read_db $build/3_place.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Estimate clock wires on M5, because the trunk and tree run on the upper layers at about
# 19 ohm/um against the platform's 51.
set_wire_rc -clock -layer M5

# trunk to the tiles
source flow/cluster/clock_trunk.tcl
global_connect
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}
set_dont_touch [get_nets clk_trunk_*]
set_dont_touch [get_cells clk_trunk_*]

# register and clk_ring trees
clock_tree_synthesis -clk_nets [list clk_core_registers [[[$block findBTerm clk_ring] getNet] getName]] \
  -root_buf $trunk_buffer -buf_list $tree_buffers -sink_clustering_enable -repair_clock_nets

# SRAM clock feeds
# Give each SRAM clock pin its own copies of the nearest leaf buffer and of the branch buffer
# above it. The branch copy stands beside the branch on its input net, the leaf copy beside the
# pin. Hung on a leaf net, three SRAMs were clocked up to 348 ps after the top's mean at SS, and
# a single buffer on the leaf's input net still left them up to 136 ps late.
set leaf_buffers {}
foreach register_pin $register_pins {
  foreach iterm [[$register_pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getInst] ni $leaf_buffers} {
      lappend leaf_buffers [$iterm getInst]
    }
  }
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driver"
}
set sram_index 0
foreach sram_pin $sram_pins {
  lassign [pin_centre $sram_pin] x y
  set nearest {}
  set distance 0
  foreach leaf_buffer $leaf_buffers {
    lassign [pin_centre [$leaf_buffer findITerm A]] buffer_x buffer_y
    set length [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$nearest eq "" || $length < $distance} {
      set nearest $leaf_buffer
      set distance $length
    }
  }
  set branch [net_driver [[$nearest findITerm A] getNet]]
  set feed_net [[$branch findITerm A] getNet]
  lassign [$branch getLocation] branch_x branch_y
  set sram_name [[$sram_pin getInst] getName]
  $sram_pin connect $feed_net
  insert_buffer -buffer_cell [[$nearest getMaster] getName] -net [$feed_net getName] -load_pins [get_pins $sram_name/clk] \
    -location [list [expr {double($x) / $dbu - 2 * $macro_halo}] [expr {double($y) / $dbu}]] \
    -buffer_name clk_sram_leaf_$sram_index -net_name clk_sram_leaf_${sram_index}_net
  set leaf [net_driver [$sram_pin getNet]]
  insert_buffer -buffer_cell [[$branch getMaster] getName] -net [$feed_net getName] -load_pins [get_pins [$leaf getName]/A] \
    -location [list [expr {double($branch_x) / $dbu}] [expr {double($branch_y) / $dbu + $row_height}]] \
    -buffer_name clk_sram_branch_$sram_index -net_name clk_sram_branch_${sram_index}_net
  puts [format "SRAM %s clock through %s and %s, beside %s, %.1f um from the pin" $sram_name \
    [[net_driver [[$leaf findITerm A] getNet]] getName] [$leaf getName] [$branch getName] [expr {double($distance) / $dbu}]]
  incr sram_index
}
set_propagated_clock [all_clocks]
global_connect
detailed_placement
estimate_parasitics -placement

# tap delay chain
# The chain length that comes closest to both corners' balance targets is taken, because the
# trunk changes less between corners than the register tree. The step per buffer is measured
# on the second buffer, because the first also sharpens the slew at the tap.
proc delay_tap {count} {
  global block dbu row_height delay_buffer chain
  for {set index 0} {$index < $count} {incr index} {
    set tap [$block findInst clk_core_tap]
    lassign [$tap getLocation] tap_x tap_y
    insert_buffer -buffer_cell $delay_buffer -net [[[$tap findITerm A] getNet] getName] -load_pins [get_pins clk_core_tap/A] \
      -location [list [expr {double($tap_x) / $dbu}] [expr {double($tap_y) / $dbu + ($chain + 1) * $row_height}]] \
      -buffer_name clk_core_delay_$chain -net_name clk_core_delay_${chain}_net
    incr chain
  }
  estimate_parasitics -placement
}
set clocks [clock_table $build/reports/4_cts_balance.txt]
set chain 0
foreach corner {ss ff} {
  lassign [dict get $clocks $corner] register_mean tile_registers
  set gap($corner) [expr {$tile_registers - $register_mean - [dict get $balance_target $corner]}]
  set tap_start($corner) [pin_arrival clk_core_tap/A $corner]
}
if {max($gap(ss), $gap(ff)) > $balance_tolerance} {
  foreach count {1 2} {
    delay_tap 1
    foreach corner {ss ff} {
      set delay($corner,$count) [expr {[pin_arrival clk_core_tap/A $corner] - $tap_start($corner)}]
    }
  }
  proc miss {count} {
    upvar gap gap delay delay
    set worst 0.0
    foreach corner {ss ff} {
      set step [expr {$delay($corner,2) - $delay($corner,1)}]
      set chain_delay [expr {$delay($corner,2) + ($count - 2) * $step}]
      set worst [expr {max($worst, abs($gap($corner) - $chain_delay))}]
    }
    return $worst
  }
  set best 2
  for {set count 3} {$count <= 40} {incr count} {
    if {[miss $count] < [miss $best]} {
      set best $count
    }
  }
  delay_tap [expr {$best - 2}]
}
foreach corner {ss ff} {
  set chain_delay [expr {[pin_arrival clk_core_tap/A $corner] - $tap_start($corner)}]
  puts [format "balance at %s: %d delay buffers, %.1f ps for %.1f ps" $corner $chain $chain_delay $gap($corner)]
}
detailed_placement
set_dont_touch [get_nets clk_core_delay_*]

# Read the SDC again, because port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/cluster/flow_exceptions.tcl
estimate_parasitics -placement
report_cluster_stage 4_1_tree
write_db $build/4_1_tree.odb

# Keep nets from a port straight to a tile pin out of repair. They cross a margin or channel
# with no rows, so hold repair put 5,167 delay cells for them at the strip's west edge and
# global route overflowed. Their hold rests on the tiles' -20 ps port budget and the balance
# targets.
set port_tile_nets 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [[[[lindex $iterms 0] getInst] getMaster] getName] eq $tile_master} {
    $net setDoNotTouch 1
    incr port_tile_nets
  }
}
puts "nets from a port straight to a tile pin, kept from repair: $port_tile_nets"

# timing repair
repair_all_nets -max_wire_length $max_wire_length
repair_timing -setup -repair_tns 100

# Repair hold with the kit's delay cells alone, which the dont-use list otherwise bars with
# the other fractional drives.
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L}]
set_dont_use [get_lib_cells {BUF*}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 60
# Repeat hold repair, because one pass leaves the clk_ring paths part repaired (RSZ-0064).
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 60
unset_dont_use [get_lib_cells {BUF*}]
set_dont_use $dont_use_cells

# restore slew after hold repair
repair_all_nets -max_wire_length $max_wire_length

# Repeat setup repair, keeping the hold buffers, and then hold repair. The clk_ring hold
# buffers can sit on a net that also starts a crossing into clk_core and break its 1 ns bound
# (-8.8 ps).
repair_timing -setup -repair_tns 100 -skip_buffer_removal
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L}]
set_dont_use [get_lib_cells {BUF*}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 60
unset_dont_use [get_lib_cells {BUF*}]
set_dont_use $dont_use_cells
global_connect

# legalization
detailed_placement

# Hold the clock tree's buffers and inverters still while mirroring. The greedy pass takes cells
# that share nets in an order that follows the session's history, so the same tree came out with
# six register-tree buffers mirrored the other way in a second run (run cts-repeat-1). The tree's
# cells are found from the clock ports down through buffers and inverters.
set tree_cells {}
set tree_nets [list [[$block findBTerm clk_core] getNet] [[$block findBTerm clk_ring] getNet]]
set seen_nets {}
while {[llength $tree_nets] > 0} {
  set net [lindex $tree_nets 0]
  set tree_nets [lrange $tree_nets 1 end]
  if {$net eq "NULL" || [dict exists $seen_nets [$net getName]]} {
    continue
  }
  dict set seen_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend tree_cells [list $inst [$inst getOrient] [$inst getLocation]]
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal]} {
        lappend tree_nets [$out getNet]
      }
    }
  }
}
if {[llength $tree_cells] == 0} {
  error "no clock-tree cells found to hold during optimize_mirroring"
}
foreach held $tree_cells {
  [lindex $held 0] setPlacementStatus LOCKED
}
optimize_mirroring
set turned 0
foreach held $tree_cells {
  lassign $held inst orient location
  if {[$inst getOrient] ne $orient} {
    incr turned
    $inst setOrient $orient
    $inst setLocation {*}$location
  }
  $inst setPlacementStatus PLACED
}
puts "mirroring: [llength $tree_cells] clock-tree cells held in place, $turned turned back"
check_placement -verbose
estimate_parasitics -placement

report_cts -out_file $build/reports/4_cts_tree.txt
report_cluster_stage 4_cts

write_db $build/4_cts.odb
