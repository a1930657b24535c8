source flow/cluster/load.tcl
read_db $build/2_3_pdn.odb
set block [ord::get_db_block]
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# remove synthesis buffers
remove_buffers

source flow/cluster/ring_stages.tcl

# Keep the scan-enable paths out of the net weights, because their tree is built by script
# after placement. The exception is set in this stage only.
set_false_path -from [get_ports scan_en]
global_placement -timing_driven -routability_driven -density $place_density

# scan-enable tree
# The tiles' pins go back on the port net so that repair_design buffers the run up the column.
# Tree buffers left without loads are removed.
source flow/scan_enable_tree.tcl
set emptied {}
set tile_pins 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} {
    continue
  }
  set iterm [$inst findITerm scan_en]
  set net [$iterm getNet]
  $iterm disconnect
  $iterm connect $root_net
  incr tile_pins
  if {[llength [$net getITerms]] == 1} {
    lappend emptied $net
  }
}
foreach net $emptied {
  set buffer [[lindex [$net getITerms] 0] getInst]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}
puts "scan enable: $tile_pins tile pins on the port net, [llength $emptied] tree buffers left without loads removed"

source flow/cluster/scan_stitch.tcl
source flow/cluster/port_buffers.tcl

# supplies of the new cells
global_connect

write_db $build/3_1_global.odb
