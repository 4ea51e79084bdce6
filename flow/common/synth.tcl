# -----------------------------------------------------------------------------
# synth.tcl
# Yosys synthesis to ASAP7 standard cells
# -----------------------------------------------------------------------------

yosys -import

set top     $::env(DESIGN)
set out_dir $::env(BUILD_DIR)

# libraries
set liberty_args {}
foreach lib $::env(SLOW_LIBS) {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use_args -dont_use $pattern
}
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# elaboration
set blackboxes {}
foreach name $::env(MACROS) {
  lappend blackboxes --blackboxed-module $name
}
# The FMA's multiplier tree unrolls past slang's default limit of 4000.
read_slang -D SYNTHESIS --top $top --compat=vcs --ignore-assertions \
  --unroll-limit=100000 {*}$blackboxes {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# generic synthesis
# The stock adder map (FAx1, HAxp5) gave slow carry chains at this clock, so
# adders stay generic and ABC maps them with Kogge-Stone lookahead. FSM
# recoding is off, so that every register keeps its RTL encoding and the
# equivalence check pairs it by name.
synth -top $top -flatten -noabc -booth -nofsm \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
renames -wire
opt -purge

# flops
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use_args
opt
setundef -zero

# combinational mapping for delay at the target period
set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER)"
puts $file "set_load $::env(ABC_LOAD)"
close $file
set abc_script "+&get -n;&st;&dch;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&put;buffer -c;topo;stime -c;upsize -c;dnsize -c"
set abc_dont_use_args $dont_use_args
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend abc_dont_use_args -dont_use $pattern
}
abc -script $abc_script -D $::env(ABC_PERIOD_PS) -constr $constraints \
  {*}$liberty_args {*}$abc_dont_use_args

# clean-up and ties
splitnets
opt_clean -purge
# One tie cell a constant bit. A single shared cell drove hundreds of pins
# across the die with slews far past the library's tables.
hilomap -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
insbuf -buf {*}$::env(MIN_BUFFER)

# reports and netlist
tee -o $out_dir/reports/synth_check.txt check
tee -o $out_dir/reports/synth_stat.txt stat {*}$liberty_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
