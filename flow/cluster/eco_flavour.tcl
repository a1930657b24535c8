set liberty_corners {ss ff}
source flow/cluster/load.tcl
source flow/cluster/cell_report.tcl
source flow/cluster/timing_report.tcl
source flow/cluster/stage_report.tcl
source flow/cluster/eco_route.tcl
read_db $build/5_3_fill.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Read the routed database's extraction, because extracting here would drop the router's patch
# wires from this stage's database (min-area and corner-spacing misses in run cluster-final-4).
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $build/5_3_fill.spef
}
# The SDC comes after the extraction, because each port budget refers to the register nearest
# the mean clock arrival, and the sign-off picks that register on its extraction. Read before
# it, the SDC picks the register on unloaded wires.
read_sdc $::env(SDC_FILE)
source flow/cluster/flow_exceptions.tcl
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

# delay chain length and flavours
# The chain delays the top's registers, and with them the reference of every port budget,
# against the tiles. The tiles' bus inputs from ports want the tiles clocked late against that
# reference, and their DSP inputs, whose nets go straight from a port to the tile and so get no
# hold cell, want them early. Setup at SS on paths to and from tile pins is weighed against
# hold at FF on paths into those straight tile pins; hold on the other tile pins is left to the
# hold stage. The tile's paths are timed through its final views with its own derate added
# (make views_ocv), because flat timing derates the cells inside the tile and write_timing_model
# leaves that out.
# The sign-off resolves each corner's budgets against the register nearest that corner's mean,
# while one SDC here holds one register for both corners. The sign-off's register lies no
# further from the mean at a corner than this one does, so each side keeps twice this
# register's offset from the mean at its corner as a margin, and the difference to flat timing
# measured below.
proc path_slack {side scene args} {
  set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1 {*}$args]
  set worst inf
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
set tile_pins [get_pins g_lane*/*]
set straight_pins {}
set straight_by_tile [dict create]
foreach pin $tile_pins {
  set name [get_full_name $pin]
  set inst [sta::sta_to_db_inst [$pin instance]]
  set iterm [$inst findITerm [lindex [split $name /] end]]
  if {$iterm eq "NULL"} {
    error "chain: no terminal in the database for $name"
  }
  set net [$iterm getNet]
  if {[$iterm isInputSignal] && $net ne "NULL" && [llength [$net getBTerms]] > 0 && [$net getSigType] ne "CLOCK"} {
    lappend straight_pins $pin
    dict lappend straight_by_tile [join [lrange [split $name /] 0 end-1] /] $pin
  }
}
if {[llength $straight_pins] == 0} {
  error "chain: no tile input wired straight to a port"
}
set references [array names ::clock_arrival::chosen clk_core,*]
if {[llength $references] != 1} {
  error "chain: the SDC named [llength $references] reference registers for clk_core, not one"
}
set reference [lindex [split [lindex $references 0] ,] 1]
set reference_pin $::clock_arrival::chosen([lindex $references 0])
sta::worst_slack_cmd max
set reference_arrivals [dict get [::clock_arrival::at_vertex [lindex [$reference_pin vertices] 0] rise] clk_core]
foreach corner {ss ff} {
  set offset($corner) [expr {[sta::time_sta_ui [dict get $reference_arrivals $corner]] - [mean_clock_arrival clk_core $corner]}]
}
puts [format "chain: %d straight tile inputs; budgets refer to %s, %.1f ps from the mean at SS and %.1f ps at FF" \
  [llength $straight_pins] $reference $offset(ss) $offset(ff)]

# The views with the tile's derate still read the straight inputs a few picoseconds better than
# flat timing does. That difference lies inside the tile and at its pins, where the chain changes
# nothing, so it is measured here once, tile by tile, in flat timing of this database with the
# tile's final netlist and extraction (flat_interface.tcl, in sta, one corner a session), and the
# largest difference of each side joins its margin.
set flat_dir $build/6_2_flat
file delete -force $flat_dir
file mkdir $flat_dir
set fill_masters {}
foreach flavour {L R SL} {
  lappend fill_masters {*}[string map [list _75t_L _75t_$flavour] $fill_cells]
}
write_verilog -remove_cells [concat $fill_masters $tap_cell] $flat_dir/cdr_cluster.v
write_sdc -no_timestamp $flat_dir/cdr_cluster.sdc
set handle [open $flat_dir/straight_pins.txt w]
dict for {tile pins} $straight_by_tile {
  foreach pin $pins {
    puts $handle [list $tile [get_full_name $pin]]
  }
}
close $handle
exec sh -c "for corner in ss ff; do CORNER=\$corner FLAT_DIR=$flat_dir CLUSTER_SPEF=$build/5_3_fill.spef \
  TILE_BUILD=$::env(TILE_BUILD) sta -no_init -no_splash -exit -threads 3 flow/cluster/flat_interface.tcl \
  > $flat_dir/\$corner.log 2>&1 & done; wait"
foreach {corner side} {ss max ff min} {
  set flat_slacks [dict create]
  foreach line [split [read [open $flat_dir/$corner.log]] \n] {
    if {[regexp {^FLAT (\S+) (\S+)$} $line -> tile slack]} {
      dict set flat_slacks $tile $slack
    } elseif {[string match "*FAIL*" $line]} {
      error "chain: flat timing at $corner: $line"
    }
  }
  set flat_margin($corner) 0.0
  dict for {tile pins} $straight_by_tile {
    if {![dict exists $flat_slacks $tile]} {
      error "chain: flat timing at $corner gave no slack for $tile (see $flat_dir/$corner.log)"
    }
    set view_slack [path_slack $side $corner -to $pins]
    set difference [expr {$view_slack - [dict get $flat_slacks $tile]}]
    puts [format "chain: %s at %s, straight inputs %.1f ps in the views, %.1f ps flat" $tile $corner $view_slack [dict get $flat_slacks $tile]]
    set flat_margin($corner) [expr {max($flat_margin($corner), $difference)}]
  }
}
set setup_margin [expr {2.0 * abs($offset(ss)) + $flat_margin(ss)}]
set hold_margin_ports [expr {2.0 * abs($offset(ff)) + $flat_margin(ff)}]
puts [format "chain: margins %.1f ps on setup (%.1f flat), %.1f ps on hold (%.1f flat)" \
  $setup_margin $flat_margin(ss) $hold_margin_ports $flat_margin(ff)]
proc interface_slack {} {
  global tile_pins straight_pins setup_margin hold_margin_ports
  set setup [expr {min([path_slack max ss -to $tile_pins], [path_slack max ss -from $tile_pins]) - $setup_margin}]
  set hold [expr {[path_slack min ff -to $straight_pins] - $hold_margin_ports}]
  return [list [expr {min($setup, $hold)}] $setup $hold]
}
set chain {}
set net [[[$block findInst clk_core_tap] findITerm A] getNet]
while {[set driver [net_driver $net]] ne "NULL" && [string match clk_core_delay_* [[$driver getInst] getName]]} {
  lappend chain [$driver getInst]
  set net [[[$driver getInst] findITerm A] getNet]
}
lassign [interface_slack] best_slack setup hold
puts [format "chain of %d buffers: setup %.1f ps at SS, hold %.1f ps at FF, with the margins" [llength $chain] $setup $hold]

# length: buffers are taken out from the tap's end, one at a time, and the best count is kept.
# The net that then reaches the tap is routed again in the hold stage.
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
  set chain [lrange $chain $best_cut end]
} else {
  $tap_net setDoNotTouch 1
}
puts "chain: $best_cut buffers taken out, [llength $chain] left"
set reroute_file [open $build/6_2_flavour_reroute.txt w]
puts $reroute_file [join $reroute \n]
close $reroute_file

# flavours: the buffers nearest the tap go to SLVT (earlier) or RVT (later), a finer step than
# a buffer, and the best count and flavour are kept.
set best {L 0}
foreach trial {SL R} {
  for {set count 1} {$count <= [llength $chain]} {incr count} {
    foreach inst [lrange $chain 0 [expr {$count - 1}]] {
      set_flavour $inst $trial
    }
    lassign [interface_slack] slack setup hold
    puts [format "chain %d %s: setup %.1f ps at SS, hold %.1f ps at FF" $count $trial $setup $hold]
    if {$slack > $best_slack + 0.5} {
      set best [list $trial $count]
      set best_slack $slack
    }
    foreach inst [lrange $chain 0 [expr {$count - 1}]] {
      set_flavour $inst L
    }
  }
}
lassign $best trial count
foreach inst [lrange $chain 0 [expr {$count - 1}]] {
  set_flavour $inst $trial
}
lassign [interface_slack] slack setup hold
puts [format "chain: %d of %d buffers to %s; setup %.1f ps at SS, hold %.1f ps at FF, with the margins" $count [llength $chain] $trial $setup $hold]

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
