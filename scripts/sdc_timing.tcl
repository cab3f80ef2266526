source flow/config.tcl
suppress_msg 1212

set dir $::env(HANDOFF_DIR)
set corner $::env(CORNER)
set sdc $::env(SDC_FILE)
set out $::env(TIMING_OUT)

# the hand-off netlist and parasitics, as the top reads them
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_verilog $dir/mmu.v
link_design mmu
read_spef $dir/mmu.spef

# A hand-off SDC must stand alone: it may source no file, so the session refuses to. The block's own constraints
# source the sign-off tool's procedures and are read as sign-off reads them.
if {[info exists ::env(SDC_HELPER)]} {
  set ::clock_tree_built 1
} else {
  rename source source_refused
  proc source {args} {
    error "sdc_timing: the SDC sources [lindex $args end]"
  }
}
read_sdc $sdc
if {[info exists ::env(SDC_HELPER)]} {
  foreach {key pin} [array get ::clock_arrival::chosen] {
    puts "sdc_timing: at_mean_arrival chose [lindex [split $key ,] 1] for [lindex [split $key ,] 0]"
  }
}

# Read again after set_load, which OpenSTA times wrongly on a net whose parasitics were read before it.
read_spef $dir/mmu.spef

# worst slack of the paths from an input or to an output, or none where no path starts or ends there
proc port_slack {port side} {
  set direction [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
  set ends [find_timing_paths $direction [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return none
  }
  return [format %.3f [sta::time_sta_ui [[lindex $ends 0] slack]]]
}

set ports [lsort -dictionary [lmap port [concat [all_inputs -no_clocks] [all_outputs]] {get_full_name $port}]]
set channel [open $out w]
puts $channel "# corner $corner, [file tail $sdc] on [file tail $dir]/mmu.v"
foreach port $ports {
  puts $channel "setup\t$port\t[port_slack $port max]"
  puts $channel "hold\t$port\t[port_slack $port min]"
}
close $channel
puts "sdc_timing: [llength $ports] ports of [file tail $dir]/mmu.v at $corner under [file tail $sdc] into $out"
