set liberty_corners {ss ff}
source flow/load.tcl
source flow/cell_report.tcl
source flow/stage_report.tcl
read_db $build/6_1_fill.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach corner {ss ff} {
  read_spef -corner $corner $build/6_1_fill.spef
}

# threshold swaps on the extracted layout
# the global-route estimate missed the extraction by up to 35 ps on long nets driven by delay
# cells, and by about 5 ps of hold. Paths under the margins are mended without touching a wire,
# by a swap to L on a path short of setup at ss and to R on one short of hold at ff.
set block [ord::get_db_block]
set swaps 0

proc twin {inst flavour} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $name -> stem current] || $current eq $flavour} {
    return ""
  }
  if {[[ord::get_db] findMaster $stem$flavour] eq "NULL"} {
    return ""
  }
  return $stem$flavour
}

proc output_slack {inst side} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set worst [expr {min($worst, [get_property $pin slack_$side])}]
  }
  return $worst
}

proc swap {inst master} {
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
}

# A swap must speed a cell up on a path short of setup and slow it down on one short of hold:
# SLVT is faster than LVT, so an SLVT cell is no candidate for the swap to L.
set flavour_speed {R 0 L 1 SL 2}
proc speeds_right {inst flavour other} {
  global flavour_speed
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> current]} {
    return 0
  }
  set step [expr {[dict get $flavour_speed $flavour] - [dict get $flavour_speed $current]}]
  return [expr {$other eq "min" ? $step > 0 : $step < 0}]
}

# largest-delay cell of a path with a usable twin
proc candidate {end flavour other other_target skip} {
  global block
  set best ""
  set best_delay 0
  set last ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$last ne "" && ![$pin is_top_level_port] && [get_property $pin direction] eq "output" && ![sta::is_clock $pin]} {
      set inst [$block findInst [get_full_name [$pin instance]]]
      set delay [expr {$arrival - $last}]
      if {$inst ne "NULL" && $inst ni $skip && ![regexp {^(SDF|DFF|ICG|DLL|DHL)} [[$inst getMaster] getName]]
          && [twin $inst $flavour] ne "" && [speeds_right $inst $flavour $other]
          && [output_slack $inst $other] >= $other_target && $delay > $best_delay} {
        set best $inst
        set best_delay $delay
      }
    }
    set last $arrival
  }
  return $best
}

# one swap a round at the worst endpoint, undone if the other check falls under its margin
proc mend {side flavour target other_target} {
  global swaps
  set other [expr {$side eq "max" ? "min" : "max"}]
  set scene [expr {$side eq "max" ? "ss" : "ff"}]
  set tried {}
  for {set round 0} {$round < 500} {incr round} {
    set inst ""
    foreach end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 200 -endpoint_path_count 1 -slack_max $target] {
      set inst [candidate $end $flavour $other $other_target $tried]
      if {$inst ne ""} break
    }
    if {$inst eq ""} {
      return
    }
    set before [[$inst getMaster] getName]
    swap $inst [twin $inst $flavour]
    lappend tried $inst
    if {[output_slack $inst $other] < $other_target} {
      swap $inst $before
    } else {
      incr swaps
    }
  }
}

mend max L $final_setup_margin $hold_margin
mend min R $hold_margin $setup_margin
puts "threshold swaps: $swaps"

# new fill beside the swapped cells
set fill_masters {}
foreach flavour {L R SL} {
  lappend fill_masters {*}[string map [list _75t_L _75t_$flavour] $fill_cells]
}
remove_fillers
filler_placement $fill_masters
global_connect
check_placement -verbose

write_db $build/6_2_flavour.odb
write_def $build/6_2_flavour.def
write_verilog -remove_cells [concat $fill_masters $tap_cell] $build/6_2_flavour.v
report_stage 6_2_flavour
