source flow/cluster/load.tcl
read_physical_libraries
read_verilog $build/1_synth.v
link_design $top

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# DFFHQN to SDFH
# SDFH has no Q either, so the functional path keeps its polarity. SI stays open until chains
# 8 and 9 are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# registers left without scan
# Only the six reset synchronizer flops may stay, because they have no scan twin.
set synchronizers 0
set plain 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "DFFASRHQNx1_ASAP7_75t_L" && [string match {u_*_reset*sync.u_stage[12]} [$inst getName]]} {
    incr synchronizers
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    puts "non-scan register [$inst getName] ($master_name)"
    incr plain
  }
}
puts "scan replacement: $swapped flops swapped, $synchronizers reset synchronizer flops kept, $plain other registers without scan"
if {$plain > 0 || $synchronizers != 6} {
  error "the top must have six reset synchronizer flops and no other register without scan"
}

write_db $build/2_1_scan.odb
