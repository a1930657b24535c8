set liberty_corners {ss ff}
source flow/load.tcl
source flow/cell_report.tcl
source flow/stage_report.tcl
read_db $build/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# fill
# every flavour of fill is offered, because a filler must carry the threshold implant of the
# cell beside it.
set fill_masters {}
foreach flavour {L R SL} {
  lappend fill_masters {*}[string map [list _75t_L _75t_$flavour] $fill_cells]
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# write the database, DEF and netlist before extraction, which drops the router's patches
write_db $build/6_1_fill.odb
write_def $build/6_1_fill.def
write_verilog -remove_cells [concat $fill_masters $tap_cell] $build/6_1_fill.v

# parasitics
# the kit has one set of extraction rules, so both corners read the same SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/6_1_fill.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/6_1_fill.spef
}

report_stage 6_1_fill
