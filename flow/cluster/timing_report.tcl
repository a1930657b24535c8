# setup slack by kind of path
# Paths from scan_en and test_mode are counted apart because both are static in every
# sign-off mode.
proc path_kind {path_end} {
  if {[get_full_name [get_property $path_end startpoint]] in {scan_en test_mode}} {
    return "test controls"
  }
  set from [expr {[string match {*u_tile/*} [get_full_name [get_property $path_end startpoint]]] ? "tile" : "top"}]
  set to [expr {[string match {*u_tile/*} [get_full_name [get_property $path_end endpoint]]] ? "tile" : "top"}]
  return "$from to $to"
}

proc report_slack_by_kind {file_name} {
  set worst [dict create]
  set total [dict create]
  set count [dict create]
  set path_ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 200]
  foreach path_end $path_ends {
    set kind [path_kind $path_end]
    set slack [get_property $path_end slack]
    if {![dict exists $worst $kind] || $slack < [dict get $worst $kind]} {
      dict set worst $kind $slack
    }
    dict incr count $kind 0
    if {$slack < 0} {
      dict set total $kind [expr {[dict exists $total $kind] ? [dict get $total $kind] + $slack : $slack}]
      dict incr count $kind
    }
  }
  set report [open $file_name w]
  puts $report [format "%-14s %10s %12s %10s" "paths" "WNS, ps" "TNS, ps" "failing"]
  foreach kind {{top to top} {top to tile} {tile to top} {tile to tile} {test controls}} {
    if {[dict exists $worst $kind]} {
      puts $report [format "%-14s %10.1f %12.1f %10d" $kind [dict get $worst $kind] \
        [expr {[dict exists $total $kind] ? [dict get $total $kind] : 0.0}] [dict get $count $kind]]
    } else {
      puts $report [format "%-14s %10s %12s %10d" $kind "> 200" 0.0 0]
    }
  }
  close $report
  puts [read [open $file_name]]
}
