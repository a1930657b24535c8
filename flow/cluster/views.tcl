source flow/asap7.tcl
source flow/settings/cdr_cluster.tcl
set build $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(THREADS)

# one corner a session
source $platform_dir/liberty_suppressions.tcl
foreach lib $ss_libs {
  read_liberty [string map [list _SS_ _[string toupper $corner]_] $lib]
}

# tile database
# A database from the clock tree on gives the views the tile's insertion delay, which the
# trunk is balanced against.
set source $::env(TILE_BUILD)/$::env(TILE_VIEW_SOURCE).odb
read_db $source
set ::clock_tree_built [expr {$::env(TILE_VIEW_SOURCE) ne "3_place"}]
read_sdc constraints/cdr_tile_views.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

file mkdir $build/views
write_timing_model -library_name cdr_tile_$corner -cell_name cdr_tile $build/views/cdr_tile_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/views/cdr_tile.lef
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts [format "tile views from %s: %.3f x %.3f um, corner %s" $source \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $corner]
