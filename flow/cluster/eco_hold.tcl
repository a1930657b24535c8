set liberty_corners {ss tt ff}
source flow/cluster/load.tcl
source flow/cluster/cell_report.tcl
source flow/cluster/timing_report.tcl
source flow/cluster/stage_report.tcl
source flow/cluster/eco_route.tcl
read_db $build/6_2_flavour.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# The routed database's extraction stands, because the flavour stage changed no wire. The estimate
# goes first, after the fill is removed, so that the resizer's parasitics stay consistent
# (EST-0104).
proc read_extraction {source} {
  global build liberty_corners
  estimate_parasitics -$source
  foreach corner $liberty_corners {
    read_spef -corner $corner $build/5_3_fill.spef
  }
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
open_eco
read_extraction placement
# The SDC comes after the extraction, because each port budget refers to the register nearest
# the mean clock arrival, and the sign-off picks that register on its extraction. The tile's
# paths are timed through its final views with its own derate added (make views_ocv), as flat
# timing derates the cells inside the tile.
read_sdc $::env(SDC_FILE)
source flow/cluster/flow_exceptions.tcl

# design rules on the extraction
# The tree and global-route stages repair slew on estimates, and a routed net can come out longer
# than its estimate: in run full-1 two nets from tile 15's outputs (mon_error[5] and mon_sample[7])
# to top buffers 83 and 92 um away read 419 and 338 ps at SS against 320 ps. The design rules are
# repaired here on the routed database's own extraction, with a margin, before the hold cells go
# in; the new buffers are legalised and routed with them.
set slew_before [sta::max_slew_violation_count]
set cap_before [sta::max_capacitance_violation_count]
repair_all_nets -slew_margin 10 -cap_margin 10
puts [format "design rules on the extraction: %d slew and %d capacitance violations before repair, %d and %d after" \
  $slew_before $cap_before [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# hold on the extraction
# The extraction read tile outputs into u_monitor up to 35 ps short at FF (run cluster-final-3).
# Delay cells go in by script, because the resizer timed the whole cluster again after every
# buffer here (about three minutes each). Each round puts one cell, sized by the shortfall and
# kept within setup slack at SS, in front of every short input.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# Delays at FF with the early derate, 10 ps input slew and 1 fF. At SS with the late derate
# each cell takes about 2.1 times as long.
set cell_delay [dict create HB1xp67_ASAP7_75t_L 13 HB2xp67_ASAP7_75t_L 19 HB3xp67_ASAP7_75t_L 25 HB4xp67_ASAP7_75t_L 31]
set setup_guard 5.0
set ss_ratio 2.1

# register, SRAM and tile inputs that the flow may change
proc hold_endpoint {inst term} {
  global sram_master tile_master
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    return [expr {[$inst findITerm CLK] ne "NULL"}]
  }
  if {[$master getName] eq $sram_master} {
    return 1
  }
  set net [[$inst findITerm $term] getNet]
  return [expr {[$master getName] eq $tile_master && $net ne "NULL" && ![$net isDoNotTouch] && [llength [$net getBTerms]] == 0}]
}
proc short_endpoints {} {
  global hold_margin liberty_corners
  set short [dict create]
  foreach scene $liberty_corners {
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max $hold_margin] {
      set pin [$path_end pin]
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || ![hold_endpoint $inst [lindex [split [get_full_name $pin] /] end]]} {
        continue
      }
      set name [get_full_name $pin]
      set slack [get_property $path_end slack]
      if {![dict exists $short $name] || $slack < [lindex [dict get $short $name] 1]} {
        dict set short $name [list $pin $slack]
      }
    }
  }
  return $short
}
proc setup_slack {pin} {
  set worst inf
  foreach path_end [find_timing_paths -path_delay max -scenes ss -to $pin -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}

unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L}]
set inserted {}
for {set round 0} {$round < 4} {incr round} {
  set short [short_endpoints]
  if {[dict size $short] == 0} {
    puts [format "hold round %d: no inputs short of %.0f ps" $round $hold_margin]
    break
  }
  set worst inf
  foreach entry [dict values $short] {
    set worst [expr {min($worst, [lindex $entry 1])}]
  }
  puts [format "hold round %d: %d inputs short of %.0f ps, worst %.1f ps" $round [dict size $short] $hold_margin $worst]
  set added 0
  dict for {pin_name entry} $short {
    lassign $entry pin slack
    set need [expr {$hold_margin - $slack}]
    set room [expr {([setup_slack $pin] - $setup_guard) / $ss_ratio}]
    set chosen ""
    foreach cell $hold_cells {
      set delay [dict get $cell_delay $cell]
      if {$delay <= $room && ($chosen eq "" || $delay <= $need)} {
        set chosen $cell
      }
    }
    if {$chosen eq ""} {
      puts [format "hold: %s short by %.1f ps, setup room %.1f ps, left" $pin_name $need $room]
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set iterm [$inst findITerm [lindex [split $pin_name /] end]]
    set box [$iterm getBBox]
    set name hold_eco_[llength $inserted]
    insert_buffer -buffer_cell $chosen -net [[$iterm getNet] getName] -load_pins [list $pin] \
      -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
      -buffer_name $name -net_name ${name}_net
    lappend inserted $name
    incr added
  }
  puts "hold round $round: $added delay cells"
  if {$added == 0} {
    break
  }
}
puts [format "hold: %d delay cells; setup %.1f ps at SS, hold %.1f ps at FF, %.1f ps at TT, %.1f ps at SS" [llength $inserted] \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]] \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]] \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene tt] min]] \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] min]]]
set_dont_use $dont_use_cells
global_connect

# the delay chain's net that the flavour stage left to be routed again
set reroute [split [string trim [read [open $build/6_2_flavour_reroute.txt]]] \n]
set changed [legalise_and_route 6_3_hold $reroute]
estimate_parasitics -global_routing
set dropped [spef_without $build/5_3_fill.spef $changed $build/eco_unchanged.spef]
puts "6_3_hold: [llength $changed] changed nets, $dropped of them dropped from the extraction for the estimate"
foreach corner $liberty_corners {
  read_spef -corner $corner $build/eco_unchanged.spef
}
report_cluster_stage 6_3_hold

# detailed route of the changed nets
set removed 0
foreach name $changed {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "6_4_route: wires of $removed changed nets removed"
detailed_route -output_drc $build/reports/6_4_route_drc.rpt -drc_report_iter_step 1 -droute_end_iter 24 -verbose 1
set violations 0
if {[file exists $build/reports/6_4_route_drc.rpt]} {
  set violations [regexp -all -line {^\s*violation type:} [read [open $build/reports/6_4_route_drc.rpt]]]
}
puts "6_4_route: $violations routing violations left"
if {$violations > 0} {
  error "6_4_route: $violations routing violations left"
}

# fill
set fill_masters {}
foreach flavour {L R SL} {
  lappend fill_masters {*}[string map [list _75t_L _75t_$flavour] $fill_cells]
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# final database, DEF and netlist
# Write the database before any extraction, which would drop the router's patch wires.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $fill_masters $tap_cell] $build/6_final.v
