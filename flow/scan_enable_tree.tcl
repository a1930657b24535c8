set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]

proc bisect {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set ys [lsort -integer [lmap item $items {lindex $item 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] [bisect [lrange $sorted $half end] $limit]]
}

proc centre {items} {
  set x 0
  set y 0
  foreach item $items {
    incr x [lindex $item 1]
    incr y [lindex $item 2]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

proc place_on_site {inst x y} {
  global site_dbu row_dbu block
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $row_dbu))}]
  $inst setLocation [expr {$x / $site_dbu * $site_dbu}] [expr {$y / $row_dbu * $row_dbu}]
  $inst setPlacementStatus PLACED
}

# placement buffers off the scan_en net
# this is done in odb, because remove_buffers given a name it does not find strips every buffer.
set port [$block findBTerm scan_en]
set root_net [$port getNet]
set nets [list $root_net]
set loads {}
set old_buffers 0
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
      $iterm disconnect
      odb::dbInst_destroy $inst
      incr old_buffers
    } else {
      lappend loads $iterm
    }
  }
  if {$net ne $root_net} {
    odb::dbNet_destroy $net
  }
}

set level_items {}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $root_net
  lassign [[$iterm getInst] getLocation] x y
  lappend level_items [list $iterm $x $y]
}
set load_count [llength $level_items]

# tree by recursive bisection
# repair_design strings the scan-enable loads on one chain of about 20 buffers along the Steiner
# tree, so they are bisected here into leaves of 24, branches of 8 leaves and a root at the port.
set level 0
set buffer_count 0
foreach {limit master_name} {24 BUFx4f_ASAP7_75t_L 8 BUFx8_ASAP7_75t_L 1000 BUFx12f_ASAP7_75t_L} {
  set master [[ord::get_db] findMaster $master_name]
  set next_items {}
  set index 0
  foreach cluster [bisect $level_items $limit] {
    # a net named like an instance breaks the SPEF, whose reader takes its nodes for the instance's pins
    set name scan_enable_${level}_$index
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm Y] connect $net
    foreach item $cluster {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    if {$limit == 1000} {
      set box [$port getBBox]
      place_on_site $inst [$box xMin] [$box yMin]
    } else {
      place_on_site $inst {*}[centre $cluster]
    }
    [$inst findITerm A] connect $root_net
    lassign [$inst getLocation] x y
    lappend next_items [list [$inst findITerm A] $x $y]
    incr index
    incr buffer_count
  }
  set level_items $next_items
  incr level
}
puts "scan enable tree: $load_count loads, $old_buffers placement buffers removed, $buffer_count buffers in $level levels"
