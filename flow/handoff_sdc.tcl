set mode $::env(HANDOFF_MODE)
set liberty_corners {ss ff}
if {$::env(LEVEL) eq "cdr_cluster"} {
  source flow/cluster/load.tcl
} else {
  source flow/load.tcl
}
read_db $build/6_final.odb

# read the parasitics before the SDC, because each port budget is referred to the register
# nearest the mean extracted clock arrival
foreach corner $liberty_corners {
  read_spef -corner $corner $build/6_final.spef
}
set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL)_$mode.sdc

write_sdc -no_timestamp $::env(HANDOFF_SDC)
puts "$top $mode: [llength [all_inputs]] inputs, [llength [all_outputs]] outputs, written to $::env(HANDOFF_SDC)"
