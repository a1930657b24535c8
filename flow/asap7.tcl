# platform paths
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# slow corner, LVT first
set ss_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
                 SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib} {
    lappend ss_libs $lib_dir/asap7sc7p5t_[string map [list % $vt] $group]
  }
}
set ss_flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# cell choices
# scan flops stay SDFHx1 LVT, because the resizer ignores the lock of a scripted register and
# would widen it in place over its neighbour.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* SDFL* DHL* DLL*
  SDFHx2* SDFHx3* SDFHx4* SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_SL}
set tie_high_cell {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}
set tap_cell TAPCELL_ASAP7_75t_L
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054

# fill and extraction
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set extraction_rules $platform_dir/rcx_patterns.rules
