# one corner a session, because with both loaded the fast view gets the slow clock-to-output
set corner $::env(VIEW_CORNER)
set liberty_corners $corner
source flow/load.tcl
read_db $build/6_final.odb

# views constraints and parasitics
set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL)_views.sdc
read_spef $build/6_final.spef

file mkdir $build/views
write_timing_model -library_name ${top}_$corner -cell_name $top $build/views/${top}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$top.lef
}
