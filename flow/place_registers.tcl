source flow/load.tcl
read_db $build/2_3_pdn.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]

# map cells on their sites, locked
set map [open $build/slice_map.csv]
set placed 0
while {[gets $map line] >= 0} {
  if {[string match #* $line] || [string match instance,* $line]} {
    continue
  }
  lassign [split $line ,] name x y orient group
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "slice map names $name, which is not in the netlist"
  }
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  if {$x % $site_dbu != 0 || $y % $row_dbu != 0} {
    error "$name is off the site grid at ($x, $y)"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  incr placed
}
close $map
puts "scripted cells placed and locked: $placed"

write_db $build/2_4_slices.odb
