# one chain a vertical strip, west to east
# SDFH has only QN, so each flop inverts the shifted data.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set chain_length [expr {int(ceil(double([llength $flops]) / $scan_chains))}]
set snake_height [expr {round(4 * $row_height * $dbu)}]

set report [open $build/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]

  # snake through bands of four rows
  set ordered {}
  foreach flop $strip {
    lassign $flop inst x y
    set band [expr {$y / $snake_height}]
    lappend ordered [list $inst [expr {$band * 1000000000 + ($band % 2 ? -$x : $x)}]]
  }
  set ordered [lsort -integer -index 1 $ordered]

  set scan_input [$block findBTerm "scan_in\[$chain\]"]
  set scan_output [$block findBTerm "scan_out\[$chain\]"]
  set previous_net [$scan_input getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_input connect $previous_net
  }
  puts $report "chain $chain: [llength $ordered] flops, scan_in\[$chain\] to scan_out\[$chain\]"
  foreach entry $ordered {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous_net
    set output_net [[$inst findITerm QN] getNet]
    if {$output_net eq "NULL"} {
      set output_net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $output_net
    }
    puts $report "  [$inst getName]"
    set previous_net $output_net
  }

  # drop the rtl's tie cell on scan_out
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
}
close $report
puts "scan chains: $scan_chains chains of up to $chain_length flops, listed in $build/scan_chains.txt"
