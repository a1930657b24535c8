set netlist $::env(NETLIST)
set tile_netlist $::env(TILE_NETLIST)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/cdr_cluster_func.sdc"}]
set failures 0

proc fail {message} {
  puts "check_scan_ports: FAIL, $message"
  exit 1
}
proc miss {message} {
  global failures
  puts "MISS  $message"
  incr failures
}

foreach path [list $netlist $tile_netlist $sdc] {
  if {![file isfile $path]} {
    fail "$path is missing"
  }
}

# libraries, both netlists and the mode
# the tiles are read as netlists, since chains 0 to 7 enter tile 0 at its pins
source flow/asap7.tcl
foreach lib $ss_libs {
  read_liberty $lib
}
read_liberty $platform_dir/lib/NLDM/fakeram7_256x32.lib
read_verilog $tile_netlist
read_verilog $netlist
link_design cdr_cluster
set clock_tree_built 1
read_sdc $sdc

# next state of each scan flop with SE at 0, for both values of SI
proc liberty_next_state {lib_cell} {
  global ss_libs
  foreach lib $ss_libs {
    set channel [open "| zcat -f $lib"]
    set text [read $channel]
    close $channel
    set start [string first "cell ($lib_cell)" $text]
    if {$start < 0} {
      continue
    }
    if {![regexp -start $start {next_state : "([^"]+)"} $text -> next_state]} {
      fail "no next_state for $lib_cell in $lib"
    }
    return $next_state
  }
  fail "no Liberty cell $lib_cell"
}
proc ignores_si {next_state} {
  set expression [string map {* && + || ! !} $next_state]
  foreach d {0 1} {
    set values {}
    foreach si {0 1} {
      set bound [regsub -all {\m(D|SE|SI)\M} $expression {$\1}]
      set D $d
      set SE 0
      set SI $si
      lappend values [expr $bound]
    }
    if {[lindex $values 0] != [lindex $values 1]} {
      return 0
    }
  }
  return 1
}

# each scan input reaches only SI pins that ignore it with SE at 0
set next_states [dict create]
set ports 0
set flops 0
foreach port [get_ports scan_in*] {
  set port_name [get_full_name $port]
  incr ports
  set endpoints [get_fanout -from $port -endpoints_only -flat]
  if {[llength $endpoints] == 0} {
    miss "$port_name reaches no register"
  }
  foreach pin $endpoints {
    set pin_name [get_full_name $pin]
    set cell [$pin instance]
    set lib_cell [get_name [get_lib_cells -of_objects $cell]]
    if {![string match */SI $pin_name]} {
      miss "$port_name reaches $pin_name, which is not a scan input"
      continue
    }
    set enable_pin [get_pins [get_full_name $cell]/SE]
    set enable [sta::pin_sim_logic_value $enable_pin]
    if {$enable ne "0"} {
      miss "$port_name reaches $pin_name, whose SE is '$enable' in this mode, not 0"
      continue
    }
    if {![dict exists $next_states $lib_cell]} {
      dict set next_states $lib_cell [liberty_next_state $lib_cell]
    }
    if {![ignores_si [dict get $next_states $lib_cell]]} {
      miss "$lib_cell takes SI with SE at 0: [dict get $next_states $lib_cell]"
      continue
    }
    incr flops
  }
}
if {$ports != 10} {
  fail "$ports scan inputs found, 10 expected"
}

# each scan output shows exactly one register
foreach port [get_ports scan_out*] {
  set port_name [get_full_name $port]
  set startpoints [get_fanin -to $port -startpoints_only -flat]
  set registers {}
  foreach pin $startpoints {
    if {[$pin is_top_level_port]} {
      miss "$port_name is driven from the input port [get_full_name $pin]"
    } else {
      lappend registers [get_full_name [$pin instance]]
    }
  }
  if {[llength [lsort -unique $registers]] != 1} {
    miss "$port_name shows [llength [lsort -unique $registers]] registers, 1 expected"
  }
}

foreach {lib_cell next_state} $next_states {
  puts "$lib_cell next state with SE at 0: $next_state"
}
if {$failures > 0} {
  puts "check_scan_ports: FAIL, $failures misses in [file tail $sdc]"
  exit 1
}
puts "check_scan_ports: PASS, $ports scan inputs reach $flops flops, each with SE at 0 and a next state that ignores SI, in [file tail $sdc]"
