# scripted cells near their slice-map sites
proc check_slice_map {map_file limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set map [open $map_file]
  set worst 0.0
  set worst_name ""
  set far 0
  set count 0
  while {[gets $map line] >= 0} {
    if {[string match #* $line] || [string match instance,* $line]} {
      continue
    }
    lassign [split $line ,] name x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "slice map: $name is missing"
      incr far
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {hypot(double($inst_x) / $dbu - $x, double($inst_y) / $dbu - $y)}]
    if {$distance > $worst} {
      set worst $distance
      set worst_name $name
    }
    if {$distance > $limit} {
      incr far
    }
    incr count
  }
  close $map
  puts [format "slice map: %d cells, largest distance %.3f um (%s), %d beyond %.1f um" $count $worst $worst_name $far $limit]
  if {$far > 0} {
    error "scripted cells left their slice-map sites"
  }
}

# the resizer ignores the lock of a scripted cell and would widen it in place over its neighbour,
# so the cells other than flops are marked do-not-touch. The flops are held by the dont-use list.
proc hold_slice_map_cells {map_file} {
  set block [ord::get_db_block]
  set map [open $map_file]
  set held 0
  while {[gets $map line] >= 0} {
    if {[string match #* $line] || [string match instance,* $line]} {
      continue
    }
    set inst [$block findInst [lindex [split $line ,] 0]]
    if {$inst ne "NULL" && ![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr held
    }
  }
  close $map
  puts "slice map: $held scripted cells other than flops held against resizing"
}
