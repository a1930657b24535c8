# scan_en is free in the flow so that the shift paths get hold repair. Every sign-off mode
# holds it by case analysis, so no setup path starts at it, and its setup against the flow's
# 1 ns clocks is no real path. Timed, its tree up the column read -81 ps at global route,
# and repairing it there ended in a router error (GRT-0228).
set_false_path -setup -from [get_ports scan_en]

# repair_design leaves nets under case analysis alone, and test_mode reaches the reset gates of
# every synchronizer in the top. Its case is lifted while the nets are repaired.
proc repair_all_nets {args} {
  unset_case_analysis [get_ports test_mode]
  repair_design {*}$args
  set_case_analysis 0 [get_ports test_mode]
}
