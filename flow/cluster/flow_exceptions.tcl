# Setup from scan_en is false because every sign-off mode holds it by case analysis. The flow
# leaves it free only for hold repair of the shift paths. Timed, its tree up the column read
# -81 ps at global route, and its repair there ended in a router error (GRT-0228).
set_false_path -setup -from [get_ports scan_en]

# Lift the case on test_mode during repair_design, which otherwise skips the synchronizers'
# reset gates that test_mode reaches.
proc repair_all_nets {args} {
  unset_case_analysis [get_ports test_mode]
  repair_design {*}$args
  set_case_analysis 0 [get_ports test_mode]
}
