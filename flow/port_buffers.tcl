# buffer between a port and its logic
proc buffer_port {bterm} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set cells {}
  foreach iterm [$net getITerms] {
    if {$input ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
      lappend cells [[[$iterm getInst] getMaster] getName]
    }
  }
  if {[llength $cells] == 0 || [llength [lsearch -all -inline -not -regexp $cells {^(BUF|INV|HB)}]] == 0} {
    return 0
  }

  set name port_buffer_[regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
  set master_name [expr {$input && [llength $cells] > 4 ? "BUFx4f_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
  if {$input && [llength $cells] == 1 && [string match $::port_hold_ports [$bterm getName]]} {
    set master_name $::port_hold_cell
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set buffered_net [odb::dbNet_create $block ${name}_net]
  if {$input} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $buffered_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered_net
  } else {
    $bterm disconnect
    $bterm connect $buffered_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered_net
  }

  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min(([$box xMin] + [$box xMax]) / 2, [$core xMax] - [[$buffer getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min(([$box yMin] + [$box yMax]) / 2, [$core yMax] - [[$buffer getMaster] getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return 1
}
