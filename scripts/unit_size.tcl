yosys -import
source flow/config.tcl

if {[info exists ::env(UNIT_SIZE_DIR)]} {
  set size_dir $::env(UNIT_SIZE_DIR)
} else {
  set size_dir build/unit_size
}
if {[info exists ::env(UNIT_SIZE_WALKERS)]} {
  set walker_counts $::env(UNIT_SIZE_WALKERS)
} else {
  set walker_counts {8 12}
}
file mkdir $size_dir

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
foreach file $rtl_files {
  read_verilog -defer -sv $file
}
design -save rtl

set constraints $size_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $synth_abc_driver"
puts $channel "set_load $synth_abc_load_ff"
close $channel

# The same mapping as flow/synth.tcl, once with the units kept apart and once flat. Kept apart, the units add up to
# more than the flat netlist: nothing is optimized across a unit boundary, and logic that every walker computes from the
# same inputs is merged only once flattened. insbuf runs only on the flat netlist, because between units it would
# put a buffer on every port that a register drives directly.
proc map_cells {flat} {
  global liberty_args dont_use_args synth_seq_lib synth_tie_high synth_tie_low constraints clock_period_ps
  splitnets
  opt_clean -purge
  opt -purge
  dfflibmap -liberty $synth_seq_lib {*}$dont_use_args
  opt
  setundef -zero
  abc -script flow/abc_speed.script {*}$liberty_args {*}$dont_use_args -constr $constraints -D $clock_period_ps
  splitnets
  opt_clean -purge
  hilomap -singleton -hicell {*}$synth_tie_high -locell {*}$synth_tie_low
  if {$flat} {
    insbuf -buf BUFx2_ASAP7_75t_L A Y
  }
}

foreach walkers $walker_counts {
  design -load rtl
  chparam -set NUM_WALKERS $walkers $design
  hierarchy -check -top $design
  setattr -set keep 1 t:ICG* t:fakeram*
  synth -top $design -noabc -run :fine
  synth -top $design -noabc -run fine:check
  map_cells 0
  yosys tee -q -o $size_dir/units_$walkers.json stat -json {*}$liberty_args

  design -load rtl
  chparam -set NUM_WALKERS $walkers $design
  hierarchy -check -top $design
  setattr -set keep 1 t:ICG* t:fakeram*
  synth -top $design -flatten -noabc -run :fine
  synth -top $design -flatten -noabc -run fine:check
  map_cells 1
  yosys tee -q -o $size_dir/flat_$walkers.json stat -json {*}$liberty_args
}
