# ring stage registers
# The walk back from tile 0's ring inputs misses each valid register behind its reset gate,
# so the registers named down_*[stage] are added by name.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driving_flop {net} {
  while {$net ne "NULL"} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} {
      return $inst
    }
    if {![regexp {^(INV|BUF)} $master_name]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

set tile0 {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master && [regexp {g_lane\\?\[0\\?\]} [$inst getName]]} {
    set tile0 $inst
  }
}
set stage_flops [list]
set loads {}
foreach iterm [$tile0 getITerms] {
  if {[string match ring_in_* [[$iterm getMTerm] getName]]} {
    lappend loads $iterm
  }
}
for {set stage [expr {$ring_stages - 1}]} {$stage >= 0} {incr stage -1} {
  set flops {}
  foreach iterm $loads {
    set flop [driving_flop [$iterm getNet]]
    if {$flop ne "" && $flop ni $flops} {
      lappend flops $flop
    }
  }
  set pattern [format {down_\w+\\?\[%d\\?\]} $stage]
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]] && $inst ni $flops} {
      lappend flops $inst
    }
  }
  if {[llength $flops] == 0} {
    error "ring stage $stage has no registers"
  }
  set stage_flops [linsert $stage_flops 0 $flops]
  set loads [lmap flop $flops {$flop findITerm D}]
}

# stage rows
# Lock the stages in rows across the strip that cut the path from the SRAM stack down to
# tile 0 into five equal hops.
set core [$block getCoreArea]
set site [expr {round($site_width * $dbu)}]
set row [expr {round($row_height * $dbu)}]
set strip_left [expr {[[$tile0 getBBox] xMax] + round($macro_halo * $dbu) + 4 * $site}]
set strip_right [expr {[$core xMax] - 4 * $site}]
set pitch [expr {$ring_stage_pitch * $site}]
set stack_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set stack_bottom [expr {min($stack_bottom, [[$inst getBBox] yMin])}]
  }
}
set orient_at [dict create]
foreach core_row [$block getRows] {
  dict set orient_at [lindex [$core_row getOrigin] 1] [$core_row getOrient]
}

set report [open $build/reports/ring_stages.txt w]
for {set stage 0} {$stage < $ring_stages} {incr stage} {
  set flops [lindex $stage_flops $stage]
  set target [expr {[$core yMin] + ($stack_bottom - [$core yMin]) * ($ring_stages - $stage) / ($ring_stages + 1)}]
  set y [expr {[$core yMin] + ($target - [$core yMin]) / $row * $row}]
  set x $strip_left
  foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] {
    if {$x + [[$flop getMaster] getWidth] > $strip_right} {
      set x $strip_left
      incr y $row
    }
    $flop setOrient [dict get $orient_at $y]
    $flop setLocation $x $y
    $flop setPlacementStatus LOCKED
    incr x $pitch
  }
  puts $report [format "stage %d: %d flops at y %.2f to %.2f um" $stage [llength $flops] \
    [expr {double($target) / $dbu}] [expr {double($y + $row) / $dbu}]]
  foreach flop $flops {
    puts $report "  [$flop getName]"
  }
}
close $report
puts "ring stages: [join [lmap flops $stage_flops {llength $flops}] {, }] flops, listed in $build/reports/ring_stages.txt"
