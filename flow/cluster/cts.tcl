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

# trunk spacing
# The trunk's nets take twice the spacing on M4 to M7, because coupling beside the SRAM stack (up
# to 32 fF a segment against 10 fF in the south) clocked tiles 12 to 15 up to 73 ps late at SS
# (run cluster-eco-2). Double width as well left 12 rectangles-only markers where the trunk meets
# the pins' narrow wires. The rule is set before the first route, so the cluster is routed once.
create_ndr -name clk_trunk_rule -spacing {M4:M7 *2}
set trunk_rule_nets 0
foreach net [$block getNets] {
  if {[string match clk_trunk_* [$net getName]] || [$net getName] eq "clk_core"} {
    $net setNonDefaultRule [$block findNonDefaultRule clk_trunk_rule]
    incr trunk_rule_nets
  }
}
puts "trunk nets on the wide-spacing rule: $trunk_rule_nets"
if {$trunk_rule_nets < 2} {
  error "the trunk spacing rule found only $trunk_rule_nets nets"
}

# tile-facing registers on their tile's trunk branch
# A register that captures a tile's outputs shares only the clk_core port with the tile when it
# hangs on the tap, so the 5% derate acts on about 500 ps of separate clock path on each side
# (32.3 ps of tile 15's monitor outputs' hold at FF in run full-4). Each group named in
# branch_registers (a lane and a name pattern) leaves the tap for a branch buffer on the trunk
# net of that lane's tile pin, so its paths from the tile share the trunk down to that net, and a
# delay chain on the branch later matches the tile's own insertion delay.
set branch_nets {}
set branch_lanes {}
foreach {lane pattern} $branch_registers {
  set trunk_net [[dict get $tile_pins $lane] getNet]
  set members {}
  foreach iterm [$registers_net getITerms] {
    if {[$iterm isInputSignal] && [string match $pattern [[$iterm getInst] getName]]} {
      lappend members $iterm
    }
  }
  if {[llength $members] == 0} {
    error "branch of lane $lane: no register on the tap matches $pattern"
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $members {
    lassign [pin_centre $iterm] x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
  }
  set x [expr {[$core xMin] + round(($sum_x / [llength $members] - [$core xMin]) / double($site_dbu)) * $site_dbu}]
  set y [expr {$sum_y / [llength $members]}]
  $trunk_net setDoNotTouch 0
  set branch_net [place_buffer clk_branch_$lane clk_branch_${lane}_net $x $y $trunk_net]
  $trunk_net setDoNotTouch 1
  foreach iterm $members {
    $iterm connect $branch_net
    set register_pins [lsearch -all -inline -not -exact $register_pins $iterm]
  }
  lappend branch_nets clk_branch_${lane}_net
  lappend branch_lanes $lane
  puts [format "branch of lane %d: %d registers matching %s on %s from %s at (%.1f, %.1f)" $lane [llength $members] \
    $pattern clk_branch_${lane}_net [$trunk_net getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# register and clk_ring trees
clock_tree_synthesis -clk_nets [concat [list clk_core_registers [[[$block findBTerm clk_ring] getNet] getName]] $branch_nets] \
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

# leaf net splits
# The tree builder's leaf clusters spread up to 270 um along the strip, and their clock pins saw
# up to 243 ps of slew at TT against 60. Each leaf is cut into groups at most leaf_span long, and a
# group beyond leaf_reach of the leaf buffer gets a copy of it on the same input net, so the number
# of levels stays. Deeper nets go first so that their new buffers load the nets above. The SRAM
# feeds have no register on their leaves and are left as they are.
set leaf_span 50.0
set leaf_reach 30.0
proc pin_point {iterm} {
  global dbu
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc clock_depth {net} {
  set depth 0
  while {[set driver [leaf_driver $net]] ne "NULL"} {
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
  if {[$net getSigType] ne "CLOCK" || [string match clk_trunk_* [$net getName]] || [$net getName] eq "clk_core"} {
    continue
  }
  set driver [leaf_driver $net]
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
if {[llength $leaf_nets] == 0} {
  error "no leaf nets of the register trees found"
}
set split_count 0
set removed 0
foreach entry [lsort -integer -decreasing -index 0 $leaf_nets] {
  set net [$block findNet [lindex $entry 1]]
  set driver [leaf_driver $net]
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
  set count [expr {max(1, int(ceil(($high - $low) / $leaf_span)))}]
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
puts "leaf nets [llength $leaf_nets], leaf buffers added: $split_count, leaf buffers left without load and removed: $removed"

set_propagated_clock [all_clocks]
global_connect
detailed_placement
estimate_parasitics -placement

# tap delay chain
# The chain length that comes closest to both corners' balance targets is taken, because the
# trunk changes less between corners than the register tree. The step per buffer is measured
# on the second buffer, because the first also sharpens the slew at the tap.
# With tap_chain_segment above 0 the chain is built like the trunk: trunk buffers on the trunk's
# spacing rule, the first beside the tap and each next one tap_chain_segment um further along the
# tap's column, the last driving the tap back from the far end. Each buffer then adds itself and
# two segments of wire, about what a trunk buffer drives, so that the chain scales between
# corners as the trunk does. With 0 the chain is delay buffers in the rows beside the tap.
proc delay_tap {count} {
  global block dbu row_height delay_buffer trunk_buffer tap_chain_segment chain
  set tap [$block findInst clk_core_tap]
  lassign [$tap getLocation] tap_x tap_y
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell [expr {$tap_chain_segment > 0 ? $trunk_buffer : $delay_buffer}] \
      -net [[[$tap findITerm A] getNet] getName] -load_pins [get_pins clk_core_tap/A] \
      -location [list [expr {double($tap_x) / $dbu}] [expr {double($tap_y) / $dbu + ($chain + 1) * $row_height}]] \
      -buffer_name clk_core_delay_$chain -net_name clk_core_delay_${chain}_net
    incr chain
  }
  if {$tap_chain_segment > 0} {
    # insert_buffer adds a number to each name, so the chain is found from the tap back.
    set rule [$block findNonDefaultRule clk_trunk_rule]
    set buffers {}
    set net [[$tap findITerm A] getNet]
    while {[set driver [leaf_driver $net]] ne "NULL" && [string match clk_core_delay_* [[$driver getInst] getName]]} {
      set buffers [linsert $buffers 0 [$driver getInst]]
      $net setNonDefaultRule $rule
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {[llength $buffers] != $chain} {
      error "tap chain: [llength $buffers] buffers found from the tap, $chain inserted"
    }
    set index 0
    foreach inst $buffers {
      $inst setLocation $tap_x [expr {$tap_y + round($index * $tap_chain_segment * $dbu) + round($row_height * $dbu)}]
      incr index
    }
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
  if {$tap_chain_segment == 0} {
    set best 2
    for {set count 3} {$count <= 40} {incr count} {
      if {[miss $count] < [miss $best]} {
        set best $count
      }
    }
    delay_tap [expr {$best - 2}]
  } else {
    # The trunk-buffer chain's step grows with its length, since the wire back to the tap grows,
    # so it is lengthened one buffer at a time, each timed, while the next step, foretold from the
    # last one, comes closer to both corners' targets.
    proc measured_miss {count} {
      upvar gap gap delay delay
      set worst 0.0
      foreach corner {ss ff} {
        set worst [expr {max($worst, abs($gap($corner) - $delay($corner,$count)))}]
      }
      return $worst
    }
    set count 2
    while {$count < 40} {
      set next_miss 0.0
      foreach corner {ss ff} {
        set next [expr {2 * $delay($corner,$count) - $delay($corner,[expr {$count - 1}])}]
        set next_miss [expr {max($next_miss, abs($gap($corner) - $next))}]
      }
      if {$next_miss >= [measured_miss $count]} {
        break
      }
      delay_tap 1
      incr count
      foreach corner {ss ff} {
        set delay($corner,$count) [expr {[pin_arrival clk_core_tap/A $corner] - $tap_start($corner)}]
      }
    }
  }
}
foreach corner {ss ff} {
  set chain_delay [expr {[pin_arrival clk_core_tap/A $corner] - $tap_start($corner)}]
  puts [format "balance at %s: %d delay buffers, %.1f ps for %.1f ps" $corner $chain $chain_delay $gap($corner)]
}

# branch delay chains
# Each branch's registers are brought to its tile's registers (pin arrival and the view's
# insertion delay) with the chain length that comes closest at both corners, measured as the
# tap's chain is.
foreach lane $branch_lanes {
  set tile_name [[[dict get $tile_pins $lane] getInst] getName]
  proc branch_mean {lane corner} {
    global block
    set pins {}
    set net [$block findNet clk_branch_${lane}_net]
    set nets [list $net]
    set sum 0.0
    set count 0
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL" && [[$inst findITerm CLK] getNet] eq $net} {
          set sum [expr {$sum + [pin_arrival [$inst getName]/CLK $corner]}]
          incr count
        } elseif {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
    return [expr {$sum / $count}]
  }
  proc branch_chain {lane count} {
    global block dbu row_height delay_buffer branch_chain_length
    set branch [$block findInst clk_branch_$lane]
    lassign [$branch getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set position $branch_chain_length($lane)
      set feed [[$branch findITerm A] getNet]
      set held [$feed isDoNotTouch]
      $feed setDoNotTouch 0
      insert_buffer -buffer_cell $delay_buffer -net [$feed getName] -load_pins [get_pins clk_branch_$lane/A] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + ($position + 1) * $row_height}]] \
        -buffer_name clk_branch_delay_${lane}_$position -net_name clk_branch_delay_${lane}_${position}_net
      $feed setDoNotTouch $held
      incr branch_chain_length($lane)
    }
    estimate_parasitics -placement
  }
  set branch_chain_length($lane) 0
  foreach corner {ss ff} {
    set branch_gap($corner) [expr {[pin_arrival $tile_name/clk_core $corner] + [tile_insertion_delay $corner] \
      - [branch_mean $lane $corner]}]
    set branch_start($corner) [pin_arrival clk_branch_$lane/A $corner]
  }
  if {max($branch_gap(ss), $branch_gap(ff)) > $balance_tolerance} {
    foreach count {1 2} {
      branch_chain $lane 1
      foreach corner {ss ff} {
        set branch_delay($corner,$count) [expr {[pin_arrival clk_branch_$lane/A $corner] - $branch_start($corner)}]
      }
    }
    proc branch_miss {count} {
      upvar branch_gap gap branch_delay delay
      set worst 0.0
      foreach corner {ss ff} {
        set step [expr {$delay($corner,2) - $delay($corner,1)}]
        set worst [expr {max($worst, abs($gap($corner) - $delay($corner,2) - ($count - 2) * $step))}]
      }
      return $worst
    }
    set best 2
    for {set count 0} {$count <= 20} {incr count} {
      if {[branch_miss $count] < [branch_miss $best]} {
        set best $count
      }
    }
    if {$best < 2} {
      error "branch of lane $lane: the best chain has $best buffers, fewer than the two measured"
    }
    branch_chain $lane [expr {$best - 2}]
  }
  foreach corner {ss ff} {
    puts [format "branch of lane %d at %s: %d delay buffers, registers %.1f ps for the tile's %.1f ps" $lane $corner \
      $branch_chain_length($lane) [branch_mean $lane $corner] \
      [expr {[pin_arrival $tile_name/clk_core $corner] + [tile_insertion_delay $corner]}]]
  }
}
detailed_placement
set_dont_touch [get_nets clk_core_delay_*]
set_dont_touch [get_nets -quiet clk_branch_*]

# Read the SDC again, because port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/cluster/flow_exceptions.tcl
estimate_parasitics -placement

# port registers
# Registers on port paths must lie within 50 ps of the clock's mean at every corner. A late one
# beyond port_window at SS gets its own clock buffer on the ancestor net that brings it closest to
# the mean, and an early one gets as many delay buffers as its gap holds. Scan
# controls and resets are static or asynchronous in every sign-off mode and are left out. Every
# choice is foretold from one timing of the cluster, because each trial edit of the clock network
# timed the whole cluster again (over seven minutes a trial); the cluster is estimated and timed
# once after the last register. A delay buffer is taken as the tap chain's mean step at SS.
set port_window 20.0
set port_step [expr {$chain > 0 && $tap_chain_segment == 0 ? ([pin_arrival clk_core_tap/A ss] - $tap_start(ss)) / $chain : 25.0}]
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
if {[llength $port_registers] == 0} {
  error "no clk_core registers found on port paths"
}
puts "port registers of clk_core: [llength $port_registers]"
flush stdout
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
  if {$arrival > $mean_ss} {
    # The register's arrival through a copy of its leaf buffer hung on an ancestor net is
    # foretold as its arrival now less the tree's delay from that net to the leaf's input.
    set leaf [[leaf_driver [$clock_pin getNet]] getInst]
    set leaf_input [pin_arrival [$leaf getName]/A ss]
    set best ""
    set net [[$leaf findITerm A] getNet]
    while {![$net isDoNotTouch] && [set driver [leaf_driver $net]] ne "NULL" \
        && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set trial [expr {$arrival - ($leaf_input - [pin_arrival [[$driver getInst] getName]/Y ss])}]
      if {$best eq "" || abs($trial - $mean_ss) < abs($best_arrival - $mean_ss)} {
        set best $net
        set best_arrival $trial
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$best eq "" || abs($best_arrival - $mean_ss) >= abs($arrival - $mean_ss)} {
      puts [format "port register %s: %.1f ps at SS, mean %.1f ps, no earlier net comes closer" $inst_name $arrival $mean_ss]
      continue
    }
    set name clk_port_leaf_$port_index
    set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    $clock_pin disconnect
    $clock_pin connect $output
    [$buffer findITerm A] connect $best
    puts [format "port register %s: %.1f ps at SS, mean %.1f ps, %s from %s, about %.1f ps" $inst_name $arrival \
      $mean_ss $name [$best getName] $best_arrival]
  } else {
    set count [expr {int(round(($mean_ss - $arrival) / $port_step))}]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $delay_buffer -net [[$clock_pin getNet] getName] -load_pins [get_pins $pin_name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clk_port_delay_${port_index}_$index -net_name clk_port_delay_${port_index}_${index}_net
    }
    puts [format "port register %s: %.1f ps at SS, mean %.1f ps, %d delay buffers of about %.1f ps" $inst_name $arrival \
      $mean_ss $count $port_step]
  }
  incr port_index
  flush stdout
}
detailed_placement
estimate_parasitics -placement
foreach inst_name $port_registers {
  set pin_name $inst_name/CLK
  puts [format "port register %s after the change: %.1f ps at SS, %.1f ps at FF" $inst_name [pin_arrival $pin_name ss] [pin_arrival $pin_name ff]]
}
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
