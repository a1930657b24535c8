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

# Read the routed database's extraction, because extracting here would drop the router's patch
# wires from this stage's database (min-area and corner-spacing misses in run cluster-final-4).
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $build/5_3_fill.spef
}
set block [ord::get_db_block]

# A flavour swap changes no wire, because flavours of one size differ only in the implant.
proc flavour {inst} {
  regexp {_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour
  return $flavour
}
proc set_flavour {inst flavour} {
  set name [regsub {_75t_(L|R|SL)$} [[$inst getMaster] getName] _75t_$flavour]
  $inst setDoNotTouch 0
  replace_cell [$inst getName] $name
  $inst setDoNotTouch 1
}

# trunk path to each tile pin
set tiles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    set pin "[$inst getName]/clk_core"
    set path {}
    set net [[$inst findITerm clk_core] getNet]
    while {[set driver [net_driver $net]] ne "NULL"} {
      lappend path [$driver getInst]
      set net [[[$driver getInst] findITerm A] getNet]
    }
    dict set tiles $pin $path
  }
}

# The late arrival is the SS one and the early the FF one. Each query times only up to the
# tile pin.
proc tile_arrivals {} {
  global tiles
  set late {}
  set early {}
  foreach pin [dict keys $tiles] {
    set sta_pin [get_pins $pin]
    dict set late $pin [get_property $sta_pin arrival_max_rise]
    dict set early $pin [get_property $sta_pin arrival_min_rise]
  }
  return [list $late $early]
}
proc spread {arrivals} {
  set values [dict values $arrivals]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}
proc tile_spread {} {
  lassign [tile_arrivals] late early
  return [expr {max([spread $late], [spread $early])}]
}
proc extreme {arrivals side} {
  set chosen ""
  dict for {pin time} $arrivals {
    if {$chosen eq "" || ($side eq "late" ? $time > $best : $time < $best)} {
      set chosen $pin
      set best $time
    }
  }
  return $chosen
}

# trunk flavours
# Each step takes the single swap that narrows the tile spread most, faster on the way to the
# latest tile or slower on the way to the earliest, until none gains a picosecond.
set faster {R L L SL SL SL}
set slower {SL L L R R R}
set spread [tile_spread]
puts [format "tile pins spread %.1f ps before the trunk swaps" $spread]
for {set step 0} {$step < 20} {incr step} {
  lassign [tile_arrivals] late early
  set arrivals [expr {[spread $late] >= [spread $early] ? $late : $early}]
  set trials {}
  foreach inst [dict get $tiles [extreme $arrivals late]] {
    lappend trials [list $inst [dict get $faster [flavour $inst]]]
  }
  foreach inst [dict get $tiles [extreme $arrivals early]] {
    lappend trials [list $inst [dict get $slower [flavour $inst]]]
  }
  set best ""
  set best_spread $spread
  foreach trial $trials {
    lassign $trial inst trial_flavour
    set current [flavour $inst]
    if {$trial_flavour eq $current} {
      continue
    }
    set_flavour $inst $trial_flavour
    set trial_spread [tile_spread]
    if {$trial_spread < $best_spread - 1.0} {
      set best $trial
      set best_spread $trial_spread
    }
    set_flavour $inst $current
  }
  if {$best eq ""} {
    break
  }
  lassign $best inst trial_flavour
  set_flavour $inst $trial_flavour
  set spread $best_spread
  puts [format "trunk: %s to %s, tile pins spread %.1f ps" [$inst getName] $trial_flavour $spread]
}

# delay chain flavours
# The tiles' bus inputs want the tiles clocked late, and their DSP inputs, which are kept from
# hold repair, want them early. The chain takes the flavours that maximize the smaller of the
# worst setup slack at SS and the worst hold slack at FF on paths to and from tile pins.
set tile_pins [get_pins g_lane*/*]
proc path_slack {side scene args} {
  set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1 {*}$args]
  set worst inf
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
proc interface_slack {} {
  global tile_pins
  set setup [expr {min([path_slack max ss -to $tile_pins], [path_slack max ss -from $tile_pins])}]
  set hold [expr {min([path_slack min ff -to $tile_pins], [path_slack min ff -from $tile_pins])}]
  return [list [expr {min($setup, $hold)}] $setup $hold]
}
set chain {}
set net [[[$block findInst clk_core_tap] findITerm A] getNet]
while {[set driver [net_driver $net]] ne "NULL" && [string match clk_core_delay_* [[$driver getInst] getName]]} {
  lappend chain [$driver getInst]
  set net [[[$driver getInst] findITerm A] getNet]
}
set options {}
for {set count 0} {$count <= [llength $chain]} {incr count} {
  lappend options [list SL $count] [list R $count]
}
set best {L 0}
lassign [interface_slack] best_slack setup hold
puts [format "chain all L: setup %.1f ps at SS, hold %.1f ps at FF" $setup $hold]
foreach option $options {
  lassign $option trial count
  foreach inst [lrange $chain 0 [expr {$count - 1}]] {
    set_flavour $inst $trial
  }
  lassign [interface_slack] slack setup hold
  puts [format "chain %d %s: setup %.1f ps at SS, hold %.1f ps at FF" $count $trial $setup $hold]
  if {$slack > $best_slack + 0.5} {
    set best $option
    set best_slack $slack
  }
  foreach inst [lrange $chain 0 [expr {$count - 1}]] {
    set_flavour $inst L
  }
}
lassign $best trial count
foreach inst [lrange $chain 0 [expr {$count - 1}]] {
  set_flavour $inst $trial
}
puts "chain: $count of [llength $chain] buffers to $trial"

# delay chain length
# The tree stage sizes the chain on estimates, and in run full-7 the extraction wanted two buffers
# fewer (bus inputs of tile 0 at -24.3 ps with every buffer SLVT). Buffers are taken out from the
# tap's end by the same rule, and the net that then reaches the tap is routed again in the hold
# stage.
set tap_iterm [[$block findInst clk_core_tap] findITerm A]
set tap_net [$tap_iterm getNet]
$tap_net setDoNotTouch 0
set best_cut 0
for {set cut 1} {$cut <= [llength $chain]} {incr cut} {
  set net [[[lindex $chain [expr {$cut - 1}]] findITerm A] getNet]
  set dont_touch [$net isDoNotTouch]
  $net setDoNotTouch 0
  $tap_iterm disconnect
  $tap_iterm connect $net
  lassign [interface_slack] slack setup hold
  puts [format "chain without %d buffers: setup %.1f ps at SS, hold %.1f ps at FF" $cut $setup $hold]
  if {$slack > $best_slack + 0.5} {
    set best_cut $cut
    set best_slack $slack
  }
  $tap_iterm disconnect
  $tap_iterm connect $tap_net
  $net setDoNotTouch $dont_touch
}
set reroute {}
if {$best_cut > 0} {
  set net [[[lindex $chain [expr {$best_cut - 1}]] findITerm A] getNet]
  set removed [lrange $chain 0 [expr {$best_cut - 1}]]
  set dont_touch [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach inst $removed {
    [[$inst findITerm Y] getNet] setDoNotTouch 0
    $inst setDoNotTouch 0
  }
  $tap_iterm disconnect
  foreach inst $removed {
    set output_net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
  }
  $tap_iterm connect $net
  $net setDoNotTouch $dont_touch
  lappend reroute [$net getName]
} else {
  $tap_net setDoNotTouch 1
}
puts "chain: $best_cut of [llength $chain] buffers taken out"
set reroute_file [open $build/6_2_flavour_reroute.txt w]
puts $reroute_file [join $reroute \n]
close $reroute_file

# setup by flavour
# Logic cells on paths that miss setup at SS go to SLVT. Registers and clock cells keep theirs.
proc swappable {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst findITerm CLK] ne "NULL" || [$inst isDoNotTouch]
      || ![regexp {_75t_(L|R)$} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return [expr {[[ord::get_db] findMaster [regsub {_75t_(L|R)$} [$master getName] _75t_SL]] ne "NULL"}]
}
set swapped 0
for {set round 0} {$round < 10} {incr round} {
  set paths [find_timing_paths -path_delay max -scenes ss -group_path_count 50 -endpoint_path_count 1 -slack_max 0]
  set cells [dict create]
  foreach path_end $paths {
    foreach pin [[$path_end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst ne "NULL" && [swappable $inst]} {
        dict set cells [$inst getName] $inst
      }
    }
  }
  puts [format "setup round %d: %d paths miss at SS, %d cells to SLVT" $round [llength $paths] [dict size $cells]]
  if {[dict size $cells] == 0} {
    break
  }
  dict for {name inst} $cells {
    replace_cell $name [regsub {_75t_(L|R)$} [[$inst getMaster] getName] _75t_SL]
    incr swapped
  }
}
puts [format "setup by flavour: %d cells to SLVT; setup %.1f ps at SS, hold %.1f ps at FF" $swapped \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]] [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]]

# fill again
remove_fillers
set fill_masters {}
foreach flavour {L R SL} {
  lappend fill_masters {*}[string map [list _75t_L _75t_$flavour] $fill_cells]
}
filler_placement $fill_masters
global_connect
check_placement -verbose

write_db $build/6_2_flavour.odb
