source flow/load.tcl
read_db $build/2_3_pdn.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.4f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# register of a bus bit, with at most one inverter or buffer on either side
proc bus_stage {south_name north_name} {
  set block [ord::get_db_block]
  set cells {}
  set driver_term {}
  foreach iterm [[[$block findBTerm $north_name] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_term $iterm
    }
  }
  if {$driver_term eq ""} {
    error "bus output $north_name has no driver"
  }
  set inst [$driver_term getInst]
  if {[regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
    lappend cells [$inst getName]
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
  }
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    error "bus output $north_name is not driven by a register"
  }
  set flop [$inst getName]
  set data_net [[$inst findITerm D] getNet]
  foreach iterm [$data_net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^(INV|BUF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend cells [[$iterm getInst] getName]
    }
  }
  return [list $flop $cells]
}

set out [open $build/floorplan_facts.json w]
set die [$block getDieArea]
puts $out "\{"
puts $out "  \"die\": \[[um [$die xMax]], [um [$die yMax]]\],"
puts $out "  \"row_height\": $row_height, \"site_width\": $site_width,"
set bus_band_rows [[odb::dbIntProperty_find $block bus_band_rows] getValue]
puts $out "  \"symbol_bands\": $symbol_bands, \"bus_band_rows\": $bus_band_rows,"

set rows {}
foreach row [$block getRows] {
  lappend rows "\[[um [lindex [$row getOrigin] 1]], [json_string [$row getOrient]]\]"
}
puts $out "  \"rows\": \[[join $rows {, }]\],"

set fixed {}
set registers {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$inst isFixed]} {
    lappend fixed "\[[um [$box xMin]], [um [$box yMin]], [um [$box xMax]], [um [$box yMax]]\]"
  }
  lappend cells "[json_string [$inst getName]]: \[[json_string [$master getName]], [um [$master getWidth]]\]"
  if {[regexp {^SDFH} [$master getName]]} {
    lappend registers [json_string [$inst getName]]
  }
}
puts $out "  \"fixed\": \[[join $fixed {, }]\],"
puts $out "  \"cells\": \{[join $cells {, }]\},"
puts $out "  \"registers\": \[[join $registers {, }]\],"

set pins {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend pins "[json_string [$bterm getName]]: \[[um [expr {([$box xMin] + [$box xMax]) / 2}]], [um [expr {([$box yMin] + [$box yMax]) / 2}]]\]"
  }
}
puts $out "  \"pins\": \{[join $pins {, }]\},"

set bus {}
foreach bterm [$block getBTerms] {
  set south [$bterm getName]
  if {[regexp {^bus_in(.*)$} $south -> rest]} {
    lassign [bus_stage $south bus_out$rest] flop extra
    set extra_names {}
    foreach name $extra {
      lappend extra_names [json_string $name]
    }
    lappend bus "\[[json_string bus_out$rest], [json_string $flop], \[[join $extra_names {, }]\]\]"
  }
}
puts $out "  \"bus\": \[[join $bus {, }]\]"
puts $out "\}"
close $out
puts "floorplan facts: [llength $rows] rows, [llength $fixed] fixed cells, [llength $registers] registers, [llength $bus] bus bits"
