source flow/load.tcl
read_db $build/2_4_slices.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# synthesis buffers go, repair_design buffers the placed nets again
remove_buffers

# port buffers
# sign-off wants a buffer at every port, and the buffer also gives the driver that the budget
# assumes a single load. The clock and scan enable get trees, and the scan ports wait for the chains.
source flow/port_buffers.tcl
set block [ord::get_db_block]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![regexp {^(clk_core|scan_en|scan_(in|out)\[\d+\])$} [$bterm getName]]} {
    incr port_buffers [buffer_port $bterm]
  }
}
puts "ports buffered before placement: $port_buffers"

# the scan-enable paths are kept out of the placer's net weights, because the flow builds their
# tree itself once the flops are placed. The exception holds in this stage only.
set_false_path -from [get_ports scan_en]
global_placement -timing_driven -routability_driven -density $place_density

source flow/scan_enable_tree.tcl
source flow/scan_stitch.tcl

set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[\d+\]$} [$bterm getName]]} {
    incr port_buffers [buffer_port $bterm]
  }
}
puts "scan ports buffered: $port_buffers"

# cells added since the power grid join the supplies
global_connect

write_db $build/3_1_global.odb
