# chain 8 on clk_core, chain 9 on clk_ring
# Each chain snakes north through bands of four rows. A chain must not end on a
# synchronizer's first stage, so the last flop that is not one moves to the end.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set snake_height [expr {round(4 * $row_height * $dbu)}]

set report [open $build/scan_chains.txt w]
foreach {chain clock} {8 clk_core 9 clk_ring} {
  set clock_net [[$block findBTerm $clock] getNet]
  set ordered {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set band [expr {$y / $snake_height}]
    lappend ordered [list $inst [expr {$band * 1000000000 + ($band % 2 ? -$x : $x)}]]
  }
  set ordered [lmap entry [lsort -integer -index 1 $ordered] {lindex $entry 0}]
  if {[llength $ordered] == 0} {
    error "chain $chain finds no scan flops on $clock"
  }

  if {[string match {*sync.stage1*} [[lindex $ordered end] getName]]} {
    for {set index [expr {[llength $ordered] - 2}]} {$index >= 0} {incr index -1} {
      if {![string match {*sync.stage1*} [[lindex $ordered $index] getName]]} {
        set ordered [concat [lreplace $ordered $index $index] [list [lindex $ordered $index]]]
        break
      }
    }
  }

  set scan_input [$block findBTerm "scan_in\[$chain\]"]
  set scan_output [$block findBTerm "scan_out\[$chain\]"]
  set previous_net [$scan_input getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_input connect $previous_net
  }
  puts $report "chain $chain: [llength $ordered] flops on $clock, scan_in\[$chain\] to scan_out\[$chain\]"
  foreach inst $ordered {
    [$inst findITerm SI] connect $previous_net
    set output_net [[$inst findITerm QN] getNet]
    if {$output_net eq "NULL"} {
      set output_net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $output_net
    }
    puts $report "  [$inst getName]"
    set previous_net $output_net
  }

  # remove the rtl's tie-low on scan_out
  set tie_net [$scan_output getNet]
  $scan_output disconnect
  if {$tie_net ne "NULL"} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  $scan_output connect $previous_net
  puts "scan chain $chain: [llength $ordered] flops on $clock, ends on [[lindex $ordered end] getName]"
}
close $report

# no flop left off the chains
set open 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    puts "scan flop [$inst getName] is on no chain"
    incr open
  }
}
if {$open > 0} {
  error "$open scan flops are on no chain"
}
