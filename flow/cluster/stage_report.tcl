# tile insertion delay
# A tile's registers are clocked at the arrival at its pin plus this delay, which the view
# gives as its clock tree path arcs. The tile's port budgets allow for the offset of that sum
# from the top's mean.
proc tile_insertion_delay {corner} {
  global tile_views
  set text [read [open $tile_views/cdr_tile_$corner.lib]]
  set delays {}
  foreach kind {min max} {
    set pattern "timing_type : ${kind}_clock_tree_path;"
    append pattern {\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}
    if {![regexp $pattern $text -> delay]} {
      error "no ${kind}_clock_tree_path in $tile_views/cdr_tile_$corner.lib"
    }
    lappend delays $delay
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}

# midway between early and late arrival, in ps
proc pin_arrival {pin_name corner} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set clock [lindex [dict keys $found] 0]
  return [sta::time_sta_ui [dict get $found $clock $corner]]
}

proc clock_table {file_name} {
  global tile_master sram_master
  set block [ord::get_db_block]
  set report [open $file_name w]
  set result [dict create]
  lassign [::clock_arrival::measure clk_core] name register_pins means
  foreach corner {ss ff} {
    set tile_delay [tile_insertion_delay $corner]
    set arrivals {}
    foreach pin_time [dict values $register_pins] {
      lappend arrivals [sta::time_sta_ui [dict get $pin_time $corner]]
    }
    set register_mean [sta::time_sta_ui [dict get $means $corner]]
    puts $report [format "%s: top registers %d, mean %.1f ps, from %.1f to %.1f ps" $corner [llength $arrivals] \
      $register_mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    puts $report [format "%s: tile insertion delay from the view %.1f ps" $corner $tile_delay]
    set tiles {}
    set srams {}
    foreach inst [$block getInsts] {
      set master_name [[$inst getMaster] getName]
      if {$master_name eq $tile_master} {
        regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane
        lappend tiles [list $lane [pin_arrival "[$inst getName]/clk_core" $corner]]
      } elseif {$master_name eq $sram_master} {
        lappend srams [list [$inst getName] [pin_arrival "[$inst getName]/clk" $corner]]
      }
    }
    set tile_arrivals {}
    foreach entry [lsort -integer -index 0 $tiles] {
      lassign $entry lane arrival
      lappend tile_arrivals $arrival
      puts $report [format "%s:   tile %2d pin %7.1f ps, registers %7.1f ps, offset from the top's mean %6.1f ps" \
        $corner $lane $arrival [expr {$arrival + $tile_delay}] [expr {$arrival + $tile_delay - $register_mean}]]
    }
    set tile_mean [expr {[tcl::mathop::+ {*}$tile_arrivals] / 16.0}]
    set tile_spread [expr {[tcl::mathfunc::max {*}$tile_arrivals] - [tcl::mathfunc::min {*}$tile_arrivals]}]
    puts $report [format "%s: tile pins mean %.1f ps, spread %.1f ps; tile registers %.1f ps from the top's mean" \
      $corner $tile_mean $tile_spread [expr {$tile_mean + $tile_delay - $register_mean}]]
    foreach entry $srams {
      lassign $entry name arrival
      puts $report [format "%s:   %-48s %7.1f ps, %6.1f ps from the top's mean" $corner $name $arrival \
        [expr {$arrival - $register_mean}]]
    }
    dict set result $corner [list $register_mean [expr {$tile_mean + $tile_delay}] $tile_spread]
  }
  close $report
  puts [read [open $file_name]]
  return $result
}

proc report_cluster_stage {stage} {
  global build top
  set reports $build/reports
  set ss [sta::find_scene ss]
  set ff [sta::find_scene ff]
  set summary [open $reports/${stage}_summary.txt w]
  puts $summary [format "%-40s %10.1f" "setup wns at ss, ps" [sta::time_sta_ui [sta::worst_slack_scene $ss max]]]
  puts $summary [format "%-40s %10.1f" "setup tns at ss, ps" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $ss max]]]
  puts $summary [format "%-40s %10.1f" "setup wns at ff, ps" [sta::time_sta_ui [sta::worst_slack_scene $ff max]]]
  puts $summary [format "%-40s %10.1f" "hold wns at ff, ps" [sta::time_sta_ui [sta::worst_slack_scene $ff min]]]
  puts $summary [format "%-40s %10.1f" "hold tns at ff, ps" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $ff min]]]
  puts $summary [format "%-40s %10.1f" "hold wns at ss, ps" [sta::time_sta_ui [sta::worst_slack_scene $ss min]]]
  puts $summary [format "%-40s %10d" "max slew violations" [sta::max_slew_violation_count]]
  puts $summary [format "%-40s %10d" "max capacitance violations" [sta::max_capacitance_violation_count]]

  set clocks [clock_table $reports/${stage}_clock.txt]
  foreach corner {ss ff} {
    lassign [dict get $clocks $corner] register_mean tile_registers tile_spread
    puts $summary [format "%-40s %10.1f" "top register latency at $corner, ps" $register_mean]
    puts $summary [format "%-40s %10.1f" "tile pin spread at $corner, ps" $tile_spread]
    puts $summary [format "%-40s %10.1f" "tile registers from top mean at $corner, ps" [expr {$tile_registers - $register_mean}]]
  }

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  puts $summary [format "%-40s %10.1f" "core area, um2" $core_area]
  puts $summary [format "%-40s %10.1f" "cell area with taps, um2" $cell_area]
  puts $summary [format "%-40s %10.1f" "utilization with taps and macros, %" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  close $summary

  report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.txt
  report_checks -path_delay min -scenes ff -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.txt
  report_slack_by_kind $reports/${stage}_slack.txt
  tee -file $reports/${stage}_cells.txt [list report_cluster_cells "$stage, $top"]
  puts [read [open $reports/${stage}_summary.txt]]
}
