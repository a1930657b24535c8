source flow/load.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_verilog $build/1_synth.v
link_design $top

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# DFFHQN to SDFH of the same drive and flavour
# SDFH has no Q either, so the functional path keeps its polarity. SI stays open until the
# chains are stitched after global placement.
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

set plain 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    puts "non-scan register [$inst getName] ($master_name)"
    incr plain
  }
}
puts "scan replacement: $swapped flops swapped, $plain registers left without scan"
if {$plain > 0} {
  error "registers without a scan twin remain"
}

write_db $build/2_1_scan.odb
