# SPEF copy without the named nets
# The extraction escapes brackets and the hierarchy's dots in its name map
# (u_bank\.sram_address\[0\]), and the database's names may escape brackets too, so both are
# compared with their escapes taken out.
proc spef_without {spef names copy} {
  set skip [dict create]
  foreach name $names {
    dict set skip [string map {\\ {}} $name] 1
  }
  set ids [dict create]
  set input [open $spef]
  set output [open $copy w]
  set dropping 0
  while {[gets $input line] >= 0} {
    if {[regexp {^(\*\d+) (\S+)$} $line -> id name] && [dict exists $skip [string map {\\ {}} $name]]} {
      dict set ids $id 1
    } elseif {[regexp {^\*D_NET (\*\d+) } $line -> id]} {
      set dropping [dict exists $ids $id]
    }
    if {!$dropping} {
      puts $output $line
    }
    if {$dropping && [string match {\*END*} $line]} {
      set dropping 0
    }
  }
  close $input
  close $output
  return [dict size $ids]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# snapshot of every signal net's pins
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set entries {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend entries "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$box xMin] [$box yMin]"
    }
    foreach bterm [$net getBTerms] {
      lappend entries [$bterm getName]
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

proc inst_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc open_eco {} {
  global min_routing_layer max_routing_layer min_clock_routing_layer routing_adjustment eco_before eco_masters
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
  remove_fillers
  global_route -start_incremental
  set eco_before [net_pins]
  set eco_masters [inst_masters]
}

# Lock all cells but new and resized ones while legalising, then route the changed nets and
# extra_nets again.
proc legalise_and_route {stage {extra_nets {}}} {
  global build eco_before eco_masters
  set block [ord::get_db_block]
  set held {}
  set moving 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[dict exists $eco_masters $name] && [dict get $eco_masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    } else {
      incr moving
    }
  }
  puts "$stage: $moving new or resized cells to legalise"
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_connect

  set changed [lsort -unique [concat [changed_nets] $extra_nets]]
  puts "$stage: [llength $changed] nets changed"

  # Reconnect a pin of each extra net, because the incremental router takes up only those.
  foreach name $extra_nets {
    set net [$block findNet $name]
    set dont_touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
    $net setDoNotTouch $dont_touch
  }
  global_route -end_incremental -critical_nets_percentage 0 -congestion_report_file $build/reports/${stage}_congestion.rpt
  return $changed
}

# nets changed since the snapshot
proc changed_nets {} {
  global eco_before
  set after [net_pins]
  set changed {}
  foreach name [dict keys $after] {
    if {![dict exists $eco_before $name] || [dict get $eco_before $name] ne [dict get $after $name]} {
      lappend changed $name
    }
  }
  return $changed
}
