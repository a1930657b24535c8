# One corner a session, because with both loaded the fast view gets the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set liberty_corners $corner
source flow/cluster/load.tcl
read_db $build/6_final.odb
set ::clock_tree_built 1
# The extraction comes before the SDC, because each port budget refers to the register nearest
# the mean extracted clock arrival.
read_spef $build/6_final.spef
# Drop the SDC's driving cells, which write_timing_model would count into every arc, because
# the level above drives every port with its own cells. set_drive cannot undo a driving cell,
# so the command is disabled while the SDC is read.
rename ::set_driving_cell ::set_driving_cell_kept
proc ::set_driving_cell {args} {}
read_sdc constraints/cdr_cluster_func.sdc
rename ::set_driving_cell {}
rename ::set_driving_cell_kept ::set_driving_cell

file mkdir $build/views
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$top.lef
  set fill_masters {}
  foreach flavour {L R SL} {
    lappend fill_masters {*}[string map [list _75t_L _75t_$flavour] $fill_cells]
  }
  write_verilog -remove_cells [concat $fill_masters $tap_cell] $build/views/$top.v
  write_sdc -no_timestamp $build/views/$top.sdc
  file copy -force $build/6_final.spef $build/views/$top.spef
  # dated now, as the group's other files are, since the copy keeps the source's date
  file mtime $build/views/$top.spef [clock seconds]
}

write_timing_model -library_name ${top}_$corner -cell_name $top $build/views/${top}_$corner.lib
