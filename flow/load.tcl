source flow/asap7.tcl
source flow/settings/$::env(LEVEL).tcl
set top $::env(TOP)
set build $::env(BUILD_DIR)

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
source $platform_dir/liberty_suppressions.tcl

# Liberty of the caller's liberty_corners, ss alone by default
if {![info exists liberty_corners]} {
  set liberty_corners ss
}
if {[llength $liberty_corners] > 1} {
  define_corners {*}$liberty_corners
}
foreach corner $liberty_corners {
  set corner_args [expr {[llength $liberty_corners] > 1 ? [list -corner $corner] : {}}]
  foreach lib [string map [list _SS_ _[string toupper $corner]_] $ss_libs] {
    read_liberty {*}$corner_args $lib
  }
}
