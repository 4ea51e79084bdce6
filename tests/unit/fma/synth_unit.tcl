# -----------------------------------------------------------------------------
# synth_unit.tcl
# Yosys synthesis of one arithmetic unit alone
# -----------------------------------------------------------------------------

yosys -import

set top     $::env(UNIT)
set out_dir $::env(OUT_DIR)

# libraries
set liberty_args {}
foreach lib $::env(UNIT_LIBS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*} {
  lappend dont_use_args -dont_use $pattern
}

# elaboration
read_slang --top $top {*}$::env(UNIT_SOURCES)
hierarchy -check -top $top

# generic synthesis with parallel-prefix adders
synth -top $top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge
yosys rename -wire -suffix _reg t:\$_*DFF*

# flops, then delay-driven mapping at the core period
dfflibmap -liberty $::env(UNIT_DFF_LIB) {*}$dont_use_args
opt
set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_$::env(UNIT_VT)"
puts $file "set_load 3.9"
close $file
set abc_script "+&get -n;&st;&dch;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&put;buffer -c;topo;stime -c;upsize -c;dnsize -c"
abc -script $abc_script -D $::env(UNIT_ABC_PS) -constr $constraints {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# results
tee -o $out_dir/stat.txt stat {*}$liberty_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/netlist.v
