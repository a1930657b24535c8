set corner $::env(CORNER)
set signoff [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "build/signoff"}]
# budgets: 'signoff' reads the cluster's constraints as its sign-off resolved them at this corner,
# each port budget against the register that the sign-off found nearest the mean arrival among the
# cluster's own registers; 'flat' reads the cluster's SDC here, so that the mean counts the
# tiles' registers too and the reference falls inside a tile.
set budgets [expr {[info exists ::env(BUDGETS)] ? $::env(BUDGETS) : "signoff"}]
set check [dict get {SS max FF min} $corner]
set tiles 16

proc fail {message} {
  puts "check_flat_timing $::corner $::budgets: FAIL, $message"
  exit 1
}
if {$budgets ni {signoff flat}} {
  fail "BUDGETS is '$budgets', not signoff or flat"
}

# sign-off products of both levels
set inputs {}
foreach level {cdr_tile cdr_cluster} {
  dict set inputs $level netlist $signoff/$level/layout/final.v
  dict set inputs $level spef $signoff/$level/parasitics/$corner.spef
}
set resolved $signoff/cdr_cluster/timing/func/$corner/effective.sdc
if {$budgets eq "signoff"} {
  dict set inputs cdr_cluster constraints $resolved
}
# another tile's netlist and extraction in place of the sign-off's
if {[info exists ::env(TILE_NETLIST)] || [info exists ::env(TILE_SPEF)]} {
  if {![info exists ::env(TILE_NETLIST)] || ![info exists ::env(TILE_SPEF)]} {
    fail "TILE_NETLIST and TILE_SPEF go together"
  }
  dict set inputs cdr_tile netlist $::env(TILE_NETLIST)
  dict set inputs cdr_tile spef $::env(TILE_SPEF)
}
dict for {level files} $inputs {
  dict for {kind path} $files {
    if {![file isfile $path]} {
      fail "$path is missing; run the sign-off of $level first"
    }
  }
}

# libraries of the corner, and the SRAM's typical-only view
source flow/asap7.tcl
foreach lib $ss_libs {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_liberty $platform_dir/lib/NLDM/fakeram7_256x32.lib

# the tile's netlist stands in for its macro
read_verilog [dict get $inputs cdr_tile netlist]
read_verilog [dict get $inputs cdr_cluster netlist]
link_design cdr_cluster

set tile_instances [get_cells -filter "ref_name == cdr_tile"]
if {[llength $tile_instances] != $tiles} {
  fail "[llength $tile_instances] tile instances linked, $tiles expected"
}
read_spef [dict get $inputs cdr_cluster spef]
foreach inst $tile_instances {
  read_spef -path [get_full_name $inst] [dict get $inputs cdr_tile spef]
}

# budgets count from the built tree
# OpenSTA gives a path from a port no reconvergence credit between the reference pin's clock path
# and the capture clock path, so a reference inside a tile reads the shared trunk early at launch
# and late at capture.
set clock_tree_built 1
if {$budgets eq "signoff"} {
  # the sign-off writes its constraints in ns and fF
  set_cmd_units -time ns -capacitance fF
  read_sdc $resolved
  set_cmd_units -time ps -capacitance fF
} else {
  read_sdc constraints/cdr_cluster_func.sdc
  set_propagated_clock [all_clocks]
}

report_parasitic_annotation
report_checks -path_delay $check -group_path_count 5 -digits 1
# worst_slack is in the library's unit (ps) and a path's slack in seconds
set worst [worst_slack -$check]
if {$worst > 1e20} {
  fail "no path is timed"
}

# hops between tiles, where the trunk's skew falls on short paths
puts "worst $check slack through the south-edge pins of each tile:"
foreach name [lsort -dictionary [lmap inst $tile_instances {get_full_name $inst}]] {
  set pins [get_pins [list $name/ring_in_* $name/mon_in_* $name/bus_in_* $name/scan_in*]]
  set paths [find_timing_paths -through $pins -path_delay $check -group_path_count 1]
  set slack [expr {[llength $paths] ? [format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]] : "none"}]
  puts "  $name: $slack ps"
}

set worst_ps $worst
set name [dict get {max setup min hold} $check]
if {$worst_ps < 0} {
  fail [format "worst %s slack %.1f ps" $name $worst_ps]
}
puts [format "check_flat_timing %s %s: PASS, worst %s slack %.1f ps" $corner $budgets $name $worst_ps]
