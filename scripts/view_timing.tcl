source flow/config.tcl
suppress_message STA 1212

set corner $::env(CORNER)
set out $::env(TIMING_OUT)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

# the view with its abstract in a wrapper of its own ports, or the flat database on the hand-off's parasitics
if {[info exists ::env(VIEW_LIB)]} {
  set source $::env(VIEW_LIB)
  read_lef $tech_lef
  read_lef $::env(HANDOFF_DIR)/mmu.lef
  if {[info exists ::env(VIEW_EARLY_LIB)]} {
    read_liberty -max $source
    read_liberty -min $::env(VIEW_EARLY_LIB)
  } else {
    read_liberty $source
  }
  set cell [sta::find_liberty_cell mmu]
  if {$cell eq "NULL" || $cell eq ""} {
    error "view_timing: no cell mmu in $source"
  }
  set names {}
  set declarations {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set name [$port name]
    set range ""
    if {[$port is_bus]} {
      set bits [$port member_iterator]
      set indices {}
      while {[$bits has_next]} {
        regexp {\[([0-9]+)\]$} [[$bits next] name] -> index
        lappend indices $index
      }
      $bits finish
      set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    lappend names $name
    lappend declarations "  [get_property [lindex [get_lib_pins mmu/$name] 0] direction] $range$name;"
  }
  $ports finish
  set wrapper [file rootname $out].v
  set channel [open $wrapper w]
  puts $channel "module view_top ([join $names {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  mmu block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design view_top
} else {
  set source $::env(HANDOFF_DB)
  foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty $lib
  }
  read_db $source
}

# The same plain constraints on both sides: no derate, uncertainty, driver or port budget, and a port delay of 0 against
# the clock at the pin. The view's arcs then stand alone and can be compared with flat paths one for one. In shift,
# scan_en is left free, as in the shift views, so that its paths to the scan flops and clock gates are timed.
if {$mode eq "func"} {
  create_clock -name clk -period 1250 [get_ports clk]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  error "view_timing: MODE $mode is neither func nor shift"
}
set_propagated_clock [get_clocks clk]
set_load 5 [all_outputs]
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]

# Read after set_load. OpenSTA times a port net whose load is set after its parasitics wrongly until they are read
# again.
if {![info exists ::env(VIEW_LIB)]} {
  read_spef $::env(HANDOFF_DIR)/mmu.spef
}

# worst slack of the paths from an input, or none where no path starts there
proc input_slack {port side} {
  set ends [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return none
  }
  return [format %.3f [sta::time_sta_ui [[lindex $ends 0] slack]]]
}

# arrival at every output that a register drives, one line an output
proc output_arrivals {delay} {
  sta::redirect_string_begin
  report_checks -to [all_outputs] -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -format end \
    -digits 3
  set report [sta::redirect_string_end]
  set arrivals {}
  set table 0
  foreach line [split $report \n] {
    if {[string match ----* $line]} {
      set table 1
    } elseif {$table && [string trim $line] ne ""} {
      if {![regexp {^(\S+) \(output\)\s+-?[0-9.]+\s+(-?[0-9.]+)\s+-?[0-9.]+ \((MET|VIOLATED)\)$} $line -> port arrival]} {
        error "view_timing: unparsed line of report_checks -format end: $line"
      }
      dict set arrivals $port $arrival
    }
  }
  if {![dict size $arrivals]} {
    error "view_timing: no output has a $delay path\n$report"
  }
  return $arrivals
}

# the view's supply pins have no arcs and no flat counterpart
set inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {$name ni {VDD VSS}} {
    lappend inputs $name
  }
}
set inputs [lsort -dictionary $inputs]
set channel [open $out w]
puts $channel "# corner $corner, mode $mode, [file tail $source]"
foreach port $inputs {
  puts $channel "setup\t$port\t[input_slack $port max]"
  puts $channel "hold\t$port\t[input_slack $port min]"
}
foreach {kind delay} {clock_to_output_max max clock_to_output_min min} {
  dict for {port arrival} [output_arrivals $delay] {
    puts $channel "$kind\t$port\t$arrival"
  }
}
close $channel
puts "view_timing: [llength $inputs] inputs and every timed output of [file tail $source] at $corner in $mode into $out"
