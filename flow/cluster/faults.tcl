source flow/cluster/load.tcl
set fault $::env(FAULT)
set faults $build/faults
file mkdir $faults/$fault/reports
file delete $faults/$fault/views
file link -symbolic $faults/$fault/views [file normalize $build/views]

switch $fault {
  missing_tile {
    # a column of 15 tiles
    read_db $build/2_1_scan.odb
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq $tile_master} {
        odb::dbInst_destroy $inst
        break
      }
    }
    write_db $faults/$fault/2_1_scan.odb
  }
  pin_on_strap {
    # scan_en moved onto the east end of an M6 strap of the strip
    read_db $build/2_2_floorplan.odb
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
    set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
    set y [expr {$core_bottom + $strap_offset(M6) + 0.1 + 100 * $strap_pitch(M6)}]
    place_pin -pin_name scan_en -layer M6 -location [list [expr {$die_width - 0.15}] $y] -pin_size {0.3 0.032} -placed_status
    write_db $faults/$fault/2_2_floorplan.odb
  }
  default {
    error "unknown fault $fault"
  }
}
