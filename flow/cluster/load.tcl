source flow/load.tcl

# tile and SRAM timing views
set tile_views $::env(TILE_VIEWS)
foreach corner $liberty_corners {
  set corner_args [expr {[llength $liberty_corners] > 1 ? [list -corner $corner] : {}}]
  read_liberty {*}$corner_args $tile_views/cdr_tile_$corner.lib
  read_liberty {*}$corner_args $sram_lib
}

proc read_physical_libraries {} {
  global tech_lef cell_lefs sram_lef tile_views
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $sram_lef
  read_lef $tile_views/cdr_tile.lef
}
