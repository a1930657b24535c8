source flow/load.tcl
set faults $build/faults
file mkdir $faults/offgrid $faults/unpowered $faults/misaligned

# a constraint that matches nothing
set sdc [open $faults/unmatched.sdc w]
puts $sdc "source [file normalize $::env(SDC_FILE)]"
puts $sdc "set_false_path -to \[get_pins no_such_register/D\]"
close $sdc

# pi_code without output delays
set source [open constraints/$top.sdc]
set sdc [open $faults/$top.sdc w]
foreach line [split [read $source] \n] {
  if {![string match *pi_code* $line]} {
    puts $sdc $line
  }
}
close $source
close $sdc
set sdc [open $faults/unconstrained.sdc w]
puts $sdc "set timing_mode flow"
puts $sdc "source [file normalize $faults/$top.sdc]"
close $sdc

# a locked register half a site off its grid
read_db $build/3_1_global.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 27}] $y
    $inst setPlacementStatus LOCKED
    write_db $faults/offgrid/3_1_global.odb
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    break
  }
}

# a cell without its supply
set inst [lindex [$block getInsts] 100]
set supply [[$inst findITerm VDD] getNet]
[$inst findITerm VDD] disconnect
write_db $faults/unpowered/3_1_global.odb
[$inst findITerm VDD] connect $supply

# a bus pin off its partner
set box [lindex [[lindex [[$block findBTerm {bus_out_data[7]}] getBPins] 0] getBoxes] 0]
place_pin -pin_name {bus_out_data[7]} -layer M5 -placed_status -pin_size [list 0.024 0.3] \
  -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron] + 0.048}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]]
write_db $faults/misaligned/3_1_global.odb
