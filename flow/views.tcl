# one corner a session, because with both loaded the fast view gets the slow clock-to-output
# VIEW_DB, VIEW_SPEF and VIEW_DIR choose another database, its extraction and the folder written;
# by default the final database's views go to views/.
set corner $::env(VIEW_CORNER)
set liberty_corners $corner
source flow/load.tcl
set view_db [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "$build/6_final.odb"}]
set view_spef [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : "$build/6_final.spef"}]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build/views"}]
read_db $view_db

# views constraints and parasitics
set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL)_views.sdc
read_spef $view_spef

file mkdir $view_dir
write_timing_model -library_name ${top}_$corner -cell_name $top $view_dir/${top}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
}
puts "views $corner: $view_db with $view_spef, written to $view_dir"
