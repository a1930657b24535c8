# half-perimeter of each listed cell's A and Y nets, as placed and mirrored about the y axis
# usage: DB=X.odb CELLS="name ..." openroad -no_init -no_splash -exit scripts/flip_hpwl.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_hpwl {net} {
  set xs {}
  set ys {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc pin_hpwl {inst} {
  global dbu
  set lengths {}
  foreach pin {A Y} {
    lappend lengths [format %.3f [expr {double([net_hpwl [[$inst findITerm $pin] getNet]]) / $dbu}]]
  }
  return $lengths
}

set mirrored [dict create R0 MY MY R0 MX R180 R180 MX]
foreach name $::env(CELLS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "flip_hpwl: FAIL, no cell $name"
    exit 1
  }
  set orient [$inst getOrient]
  set placed [pin_hpwl $inst]
  $inst setOrient [dict get $mirrored $orient]
  puts "$name $orient A and Y nets, um: $placed, mirrored [dict get $mirrored $orient]: [pin_hpwl $inst]"
  $inst setOrient $orient
}
