# check_tile_skew.py parses every line printed here, with times in ps
source flow/asap7.tcl
set database $::env(DATABASE)
set level $::env(LEVEL)
set corner $::env(CORNER)
set spef $::env(SPEF)

# libraries of the corner
source $platform_dir/liberty_suppressions.tcl
foreach lib [string map [list _SS_ _[string toupper $corner]_] $ss_libs] {
  read_liberty $lib
}
if {$level eq "cdr_cluster"} {
  read_liberty $::env(TILE_LIBERTY)
  read_liberty $platform_dir/lib/NLDM/fakeram7_256x32.lib
}
read_db $database

# a routed database is timed on its extraction only
set block [ord::get_db_block]
set routed no
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed yes
    break
  }
}
puts "routed $routed"
if {$routed && $spef eq ""} {
  exit
}

# a built tree drives buffers from the port, not only register clock pins and clock gates
set tree no
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
  set master [[$iterm getInst] getMaster]
  if {![$master isBlock] && ![string match SDF* [$master getName]] && ![string match DFF* [$master getName]] \
      && ![string match ICG* [$master getName]]} {
    set tree yes
  }
}
puts "tree $tree"

read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]

# parasitics
# the drivers that the SPEF leaves bare are collected here, and those on clock paths are printed
# at the end.
set bare {}
if {$spef ne ""} {
  read_spef $spef
  puts "parasitics extracted $spef"
  sta::with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  foreach line [split $annotation "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> driver]} {
      dict set bare $driver 1
    }
  }
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics estimated"
}

if {$level eq "cdr_tile"} {
  set registers {}
  foreach pin [get_fanout -from [get_ports {dsp_*}] -endpoints_only -flat] {
    lappend registers [$pin instance]
  }
  foreach pin [get_fanin -to [get_ports {pi_code[*]}] -startpoints_only -flat] {
    lappend registers [$pin instance]
  }
  set pins {}
  foreach inst [lsort -unique $registers] {
    set clock_pin [$inst find_pin CLK]
    if {$clock_pin ne "NULL"} {
      lappend pins $clock_pin
    }
  }
} else {
  set pins [get_pins -hierarchical */clk_core]
}

sta::find_timing_cmd 1
set drivers {}
foreach pin $pins {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
      error "no clock arrives at [get_full_name $pin]"
    }
    lappend times [format %.2f [expr {[$path arrival] * 1e12}]]
    foreach path_pin [$path pins] {
      if {[$path_pin is_driver]} {
        dict set drivers [get_full_name $path_pin] 1
      }
    }
  }
  puts "arrival [get_full_name $pin] [join $times { }]"
}

if {$spef ne ""} {
  foreach driver [dict keys $drivers] {
    if {[dict exists $bare $driver]} {
      puts "unannotated $driver"
    }
  }
  puts "clock drivers [dict size $drivers]"
}
