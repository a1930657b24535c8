# Flat timing of the tile inputs wired straight to a port, for the flavour stage's margins
# Reads the cluster's netlist and constraints as the flavour stage wrote them (budgets resolved
# against its reference register), the tile's final netlist and extraction in each tile, and
# prints for each tile the worst setup (CORNER=ss) or hold (CORNER=ff) slack through its
# straight inputs, in ps:
#   FLAT tile slack
# Run in sta by eco_flavour.tcl with CORNER, FLAT_DIR (cdr_cluster.v, cdr_cluster.sdc and
# straight_pins.txt, each line a tile and one of its pins), CLUSTER_SPEF and TILE_BUILD.
set corner $::env(CORNER)
set flat $::env(FLAT_DIR)
set tile_build $::env(TILE_BUILD)
set cluster_spef $::env(CLUSTER_SPEF)
set check [dict get {ss max ff min} $corner]
proc fail {message} {
  puts "flat_interface $::corner: FAIL, $message"
  exit 1
}
foreach path [list $flat/cdr_cluster.v $flat/cdr_cluster.sdc $cluster_spef $flat/straight_pins.txt \
    $tile_build/6_final.v $tile_build/6_final.spef] {
  if {![file isfile $path]} {
    fail "$path is missing"
  }
}

source flow/asap7.tcl
foreach lib $ss_libs {
  read_liberty [string map [list _SS_ _[string toupper $corner]_] $lib]
}
read_liberty $platform_dir/lib/NLDM/fakeram7_256x32.lib
read_verilog $tile_build/6_final.v
read_verilog $flat/cdr_cluster.v
link_design cdr_cluster
set tiles [get_cells -filter "ref_name == cdr_tile"]
if {[llength $tiles] == 0} {
  fail "no tile instance linked"
}
read_spef $cluster_spef
foreach inst $tiles {
  read_spef -path [get_full_name $inst] $tile_build/6_final.spef
}
set clock_tree_built 1
read_sdc $flat/cdr_cluster.sdc

# straight inputs by tile
set straight [dict create]
set handle [open $flat/straight_pins.txt]
while {[gets $handle line] >= 0} {
  if {[llength $line] != 2} {
    fail "unparsed line '$line' in $flat/straight_pins.txt"
  }
  dict lappend straight {*}$line
}
close $handle
dict for {tile names} $straight {
  set pins [get_pins $names]
  if {[llength $pins] != [llength $names]} {
    fail "[llength $names] straight inputs of $tile listed, [llength $pins] found"
  }
  set paths [find_timing_paths -through $pins -path_delay $check -group_path_count 1]
  if {[llength $paths] == 0} {
    fail "no path through the straight inputs of $tile"
  }
  # a path's slack is in seconds
  puts [format "FLAT %s %.2f" $tile [expr {[[lindex $paths 0] slack] * 1e12}]]
}
