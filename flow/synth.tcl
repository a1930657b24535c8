yosys -import
source flow/asap7.tcl
source flow/settings/$::env(LEVEL).tcl

set top $::env(TOP)
set build $::env(BUILD_DIR)

# kit cells that the rtl instantiates stay black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$ss_libs

set slang_args [list -j 4 -D SYNTHESIS --top $top -f $::env(FILE_LIST)]
if {[info exists ::env(DETECTORS)] && $::env(DETECTORS) ne ""} {
  lappend slang_args -G DETECTORS=$::env(DETECTORS)
}
read_slang {*}$slang_args
# the kit's flops have no power-up value
setattr -unset init
hierarchy -check -top $top

# mark register outputs before flattening, so that the flops are named after their rtl registers
# rather than after a port or net of the same signal higher up
yosys proc
setattr -set register_output 1 t:\$*dff* %co w:* %i

# generic synthesis
# no full adders are extracted and the generic ABC pass is skipped, so that adders stay
# parallel-prefix logic and ABC maps all of it for delay.
synth -flatten -top $top -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge
select -assert-none t:\$_DLATCH*
yosys rename -wire -suffix _reg t:\$_*DFF*

# flops
dfflibmap -liberty $ss_flop_lib \
  -dont_use DFFHQx4* -dont_use DFFHQNx2* -dont_use DFFHQNx3* -dont_use DFFLQ* \
  -dont_use DFFASR* -dont_use SDF*
opt
setundef -zero

# combinational mapping for the clock period
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell [lindex $buffer_cell 0]"
puts $constraints "set_load 3.898"
close $constraints

set period $::env(CLOCK_PERIOD)
set abc_script [open $build/abc.script w]
puts $abc_script "&get -n\n&st\n&dch\n&nf -D $period"
for {set pass 0} {$pass < 4} {incr pass} {
  puts $abc_script "&st\n&syn2\n&if -g -K 6\n&synch2\n&nf -D $period"
}
puts $abc_script "&put\nbuffer -c\ntopo\nstime -c\nupsize -c -D $period\ndnsize -c -D $period"
close $abc_script

set liberty_args {}
foreach lib $ss_libs {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
abc -script $build/abc.script {*}$liberty_args {*}$dont_use_args -constr $build/abc.constr

# netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf {*}$buffer_cell
check -assert -mapped

tee -o $build/reports/1_synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
