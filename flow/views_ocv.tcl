# write_timing_model ignores set_timing_derate, so each view is written with nominal delays. This
# session measures, for every port, how much the views' 5% derate moves its check or its delay inside
# the tile, for flow/liberty_ocv.py to add to the view. Each port is timed against the clock edge at
# clk_core, without a reference register, so that the derate acts on the tile's side alone.
set corner $::env(VIEW_CORNER)
set liberty_corners $corner
source flow/load.tcl
read_db $build/6_final.odb
read_spef $build/6_final.spef

# clock and func mode
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_propagated_clock [get_clocks clk_core]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk_core scan_en test_mode}} {
    lappend inputs $port
  }
}
set_input_delay 0 -clock clk_core $inputs
set_output_delay 0 -clock clk_core [all_outputs]

# worst slack of each port and check, in ps, with the given derates
proc port_slacks {early late} {
  global inputs
  set_timing_derate -early $early
  set_timing_derate -late $late
  set slacks {}
  foreach {kind side} {setup max hold min} {
    foreach port $inputs {
      set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1]
      if {[llength $paths]} {
        dict set slacks [get_full_name $port] $kind [expr {[[lindex $paths 0] slack] * 1e12}]
      }
    }
  }
  foreach {kind side} {output_max max output_min min} {
    foreach port [all_outputs] {
      set paths [find_timing_paths -to $port -path_delay $side -group_path_count 1]
      if {[llength $paths]} {
        dict set slacks [get_full_name $port] $kind [expr {[[lindex $paths 0] slack] * 1e12}]
      }
    }
  }
  return $slacks
}

set nominal [port_slacks 1.0 1.0]
set derated [port_slacks 0.95 1.05]

# a positive shift makes a check harder, or an output later (max) or earlier (min)
set out [open $::env(OCV_TABLE) w]
puts $out "port\tkind\tshift_ps"
set count 0
dict for {port kinds} $nominal {
  dict for {kind slack} $kinds {
    if {![dict exists $derated $port $kind]} {
      puts "views_ocv: FAIL, $port $kind is timed without the derate only"
      exit 1
    }
    puts $out [format "%s\t%s\t%.3f" $port $kind [expr {$slack - [dict get $derated $port $kind]}]]
    incr count
  }
}
close $out
puts "views_ocv $corner: $count shifts written to $::env(OCV_TABLE)"
