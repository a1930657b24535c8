# port buffers beside the pins
# Ports that meet only tile pins, buffers or inverters need none, nor do the clock ports,
# whose trees begin with buffers.
set block [ord::get_db_block]
set core [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in {clk_core clk_ring}} {
    continue
  }
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set cells {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ($input ? [$iterm isInputSignal] : [$iterm isOutputSignal])} {
      lappend cells [$master getName]
    }
  }
  if {[llength [lsearch -all -inline -not -regexp $cells {^(BUF|INV|HB)}]] == 0} {
    continue
  }

  set name port_buffer_[regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $buffer_cell 0]] $name]
  set buffered_net [odb::dbNet_create $block ${name}_net]
  if {$input} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $buffered_net
    }
  } else {
    $bterm disconnect
    $bterm connect $buffered_net
  }
  [$buffer findITerm [lindex $buffer_cell 1]] connect $net
  [$buffer findITerm [lindex $buffer_cell 2]] connect $buffered_net

  set box [$bterm getBBox]
  set x [expr {max([$core xMin], min(([$box xMin] + [$box xMax]) / 2, [$core xMax] - [[$buffer getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min(([$box yMin] + [$box yMax]) / 2, [$core yMax] - [[$buffer getMaster] getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
puts "port buffers: $port_buffers"
