set liberty_corners {ss ff}
source flow/cluster/load.tcl
source flow/cluster/cell_report.tcl
source flow/cluster/timing_report.tcl
source flow/cluster/stage_report.tcl
read_db $build/6_final.odb
set ::clock_tree_built 1

# parasitics
# Both corners read the same SPEF because the kit has one set of extraction rules.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/6_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/6_final.spef
}
# The SDC comes after the extraction, because each port budget refers to the register nearest
# the mean clock arrival, and the sign-off picks that register on its extraction.
read_sdc $::env(SDC_FILE)
source flow/cluster/flow_exceptions.tcl

report_cluster_stage 6_final
