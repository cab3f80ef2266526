yosys -import
source flow/config.tcl
file mkdir $build_dir $report_dir

# cells and macros as black boxes
set liberty_args {}
foreach lib [corner_libs $synth_corner] {
  read_liberty -lib $lib
  lappend liberty_args -liberty $lib
}
foreach lib $macro_libs {
  read_liberty -lib $lib
}
set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}

# elaboration
foreach file $rtl_files {
  read_verilog -defer -sv $file
}
hierarchy -check -top $design
setattr -set keep 1 t:ICG* t:fakeram*

synth -top $design -flatten -noabc -run :fine
synth -top $design -flatten -noabc -run fine:check

# flop names
splitnets
opt_clean -purge
yosys rename -wire {t:*DFF*}
opt -purge

# flops: DFFHQx4 has no scan twin, so every register maps to DFFHQN
dfflibmap -liberty $synth_seq_lib {*}$dont_use_args
opt
setundef -zero

# logic at the slow corner
set constraints $build_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $synth_abc_driver"
puts $channel "set_load $synth_abc_load_ff"
close $channel
abc -script flow/abc_speed.script {*}$liberty_args {*}$dont_use_args -constr $constraints -D $clock_period_ps

# netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$synth_tie_high -locell {*}$synth_tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
yosys tee -o $report_dir/synth_check.txt check -assert -mapped
yosys tee -o $report_dir/synth_stat.txt stat {*}$liberty_args

write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
