set liberty_corners {ss ff}
source flow/load.tcl
source flow/cell_report.tcl
source flow/stage_report.tcl
read_db $build/6_2_flavour.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
# the flavour swaps change no wire, so the fill stage's extraction stands for their database
foreach corner {ss ff} {
  read_spef -corner $corner $build/6_1_fill.spef
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
remove_fillers
global_route -start_incremental

# surplus delay cells
# Hold is repaired at global route with whole delay cells on estimated wires, and the extraction
# reads up to 60 ps more hold at ff than the margin on some inputs, which costs about twice as much
# setup at ss (bus inputs into the tile, run tile-trim-1). A delay cell is taken out where hold at
# ff stays at the margin without it. The moved loads keep no wire until routed, so the check reads
# their hold a little short.
proc sta_pin {name} {
  return [get_pins [string map {[ \[ ] \]} $name]]
}

proc worst_hold {pins} {
  set worst 1e9
  foreach pin $pins {
    set worst [expr {min($worst, [get_property [sta_pin $pin] slack_min])}]
  }
  return $worst
}

proc remove_delay_cell {inst margin} {
  global block
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  if {$input_net eq "NULL" || $output_net eq "NULL" || [llength [$output_net getBTerms]] > 0} {
    return 0
  }
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  set load_pins {}
  foreach iterm $loads {
    lappend load_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  if {[worst_hold $load_pins] < $margin} {
    return 0
  }

  # take the cell out, and put it back if hold falls under the margin
  set name [$inst getName]
  set master [$inst getMaster]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set output_name [$output_net getName]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  if {[worst_hold $load_pins] >= $margin} {
    return 1
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block $output_name]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output_net
  }
  return 0
}

# The check and the final report below read the SDC's 5% derate, as the tile's sign-off does; the
# views carry none, since write_timing_model ignores it. Paths from input ports keep
# port_hold_extra more, because flat timing read a tile's inputs up to 20 ps worse at ff than the
# tile alone (run flat-timing-1).
set port_hold_extra 12
set changed {}

proc from_port {pin} {
  set path [lindex [find_timing_paths -path_delay min -through $pin] 0]
  return [expr {$path ne "" && [[get_property $path startpoint] is_top_level_port]}]
}

# short dsp inputs
# The dsp inputs are padded to the port margin at the register, where the wire from the port cell
# is already driven, because flat timing read dsp_sample into the north tiles 6.1 ps short at ff
# (run flat-timing-1), while their setup at ss has over 100 ps to spare. Other inputs are left as
# they are, since padding the ring inputs as well cost the cluster 8 ps of setup into tile 0
# (run tile-trim-1).
proc short_ports {margin} {
  set short {}
  foreach port [get_ports -filter "direction == input" {dsp_*}] {
    set path [lindex [find_timing_paths -path_delay min -from $port] 0]
    if {$path ne "" && [get_property $path slack] < $margin} {
      lappend short [list [get_property $path endpoint] [get_property $path slack]]
    }
  }
  return $short
}

set port_margin [expr {$hold_margin + $port_hold_extra}]
set pad_delay [dict create HB1xp67_ASAP7_75t_R 20 HB2xp67_ASAP7_75t_R 30]
set padded 0
for {set round 0} {$round < 3} {incr round} {
  set short [short_ports $port_margin]
  puts [format "port hold round %d: %d inputs short of %.0f ps at ff" $round [llength $short] $port_margin]
  foreach entry $short {
    lassign $entry pin slack
    set cell [expr {$port_margin - $slack > 13 ? "HB2xp67_ASAP7_75t_R" : "HB1xp67_ASAP7_75t_R"}]
    set setup [get_property [lindex [find_timing_paths -path_delay max -scenes ss -to $pin] 0] slack]
    if {$setup < $setup_margin + 2.1 * [dict get $pad_delay $cell]} {
      puts [format "port hold: %s short by %.1f ps, setup %.1f ps at ss, left" [get_full_name $pin] \
        [expr {$port_margin - $slack}] $setup]
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set box [$iterm getBBox]
    set name port_hold_$padded
    set net_name [[$iterm getNet] getName]
    insert_buffer -buffer_cell $cell -net $net_name -load_pins [list $pin] \
      -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
      -buffer_name $name -net_name ${name}_net
    lappend changed $net_name
    incr padded
  }
}
puts "port hold: $padded delay cells"

# legalise the new cells alone
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match port_hold_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

set candidates {}
foreach inst [$block getInsts] {
  if {[string match HB* [[$inst getMaster] getName]] && ![regexp {^port_(buffer|hold)_} [$inst getName]]} {
    set pin [sta_pin [$inst getName]/Y]
    lappend candidates [list [get_property $pin slack_min] [$inst getName]]
  }
}
set removed 0
set removed_area 0.0
foreach entry [lsort -real -decreasing -index 0 $candidates] {
  lassign $entry slack name
  if {$slack < $hold_margin + 5} {
    break
  }
  set margin $hold_margin
  if {[from_port [sta_pin $name/Y]]} {
    set margin $port_margin
  }
  set inst [$block findInst $name]
  set input_name [[[$inst findITerm A] getNet] getName]
  set master [$inst getMaster]
  if {[remove_delay_cell $inst $margin]} {
    incr removed
    set removed_area [expr {$removed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    lappend changed $input_name
  }
}
puts [format "surplus delay cells: %d in the tile, %d taken out (%.1f um2)" [llength $candidates] $removed $removed_area]
global_connect
global_route -end_incremental -verbose -congestion_report_file $build/reports/6_3_trim_congestion.rpt

# detailed route of the joined nets
foreach name [lsort -unique $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
file delete -force $build/reports/6_3_trim_drc.rpt
detailed_route -output_drc $build/reports/6_3_trim_drc.rpt -verbose 1
set markers 0
if {[file exists $build/reports/6_3_trim_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type:} [read [open $build/reports/6_3_trim_drc.rpt]]]
}
puts "6_3_trim: router markers $markers"
if {$markers > 0} {
  error "6_3_trim: $markers router markers left"
}

# fill, database and parasitics
set fill_masters {}
foreach flavour {L R SL} {
  lappend fill_masters {*}[string map [list _75t_L _75t_$flavour] $fill_cells]
}
filler_placement $fill_masters
global_connect
check_placement -verbose

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $fill_masters $tap_cell] $build/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/6_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/6_final.spef
}
report_stage 6_final
