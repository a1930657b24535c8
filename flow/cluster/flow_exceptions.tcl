# scan_en is free in the flow so that the shift paths get hold repair. In every sign-off mode
# it is static, and in shift both clocks run at 10 ns, so its setup into the clk_ring
# registers against the flow's 1 ns clk_core is no real path. Repair skips it from the tree on.
set_false_path -setup -from [get_ports scan_en] -to [get_clocks clk_ring]

# repair_design leaves nets under case analysis alone, and test_mode reaches the reset gates of
# every synchronizer in the top. Its case is lifted while the nets are repaired.
proc repair_all_nets {args} {
  unset_case_analysis [get_ports test_mode]
  repair_design {*}$args
  set_case_analysis 0 [get_ports test_mode]
}
