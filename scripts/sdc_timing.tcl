source flow/config.tcl
suppress_msg 1212

set dir $::env(HANDOFF_DIR)
set corner $::env(CORNER)
set sdc $::env(SDC_FILE)
set out $::env(TIMING_OUT)

# The block's own constraints are read as its sign-off times them, with each clock gate's falling-only CLK to GCLK
# arc made unconditional. While that arc's condition (ENA + !ENA*SE) is 1, OpenSTA disables the gate's unconditional
# arc, and a gate held open would pass no rising edge.
proc open_gates {lib folder} {
  set channel [open $lib]
  if {[file extension $lib] eq ".gz"} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  set gates [regexp -all {clock_gating_integrated_cell\s*:} $text]
  if {!$gates} {
    return $lib
  }
  set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$mended != $gates} {
    error "sdc_timing: $lib has $gates clock gates, and $mended of their falling-only arcs were found"
  }
  set copy $folder/[file rootname [file tail $lib]].lib
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  return $copy
}

# the hand-off netlist and parasitics, as the top reads them
set libs [concat [corner_libs $corner] $macro_libs]
if {[info exists ::env(SDC_HELPER)]} {
  set folder $out.libs
  file mkdir $folder
  set libs [lmap lib $libs { open_gates $lib $folder }]
}
foreach lib $libs {
  read_liberty $lib
}
if {[info exists ::env(SDC_HELPER)]} {
  file delete -force $folder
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

# With REFERENCE_OUT, the session only writes the register that at_mean_arrival chose and every register's early and
# late rising clock arrival (seconds), for flow/handoff_sdc.tcl to choose the hand-off SDC's reference from.
if {[info exists ::env(REFERENCE_OUT)]} {
  # arrivals are searched only on demand, as in the procedures' own latencies
  sta::worst_slack_cmd max
  set channel [open $::env(REFERENCE_OUT) w]
  foreach {key pin} [array get ::clock_arrival::chosen] {
    puts $channel [list chosen [lindex [split $key ,] 0] [get_full_name $pin]]
  }
  foreach register [sta::all_registers -clock_pins] {
    set vertex [lindex [$register vertices] 0]
    if {[::clock_arrival::active_edge $vertex] ne "rise"} continue
    set times {}
    foreach side {min max} {
      dict for {key time} [::clock_arrival::edges $vertex rise $side] {
        lassign $key key_clock key_corner key_edge
        if {$key_edge eq "rise"} { dict set times $key_clock $side $time }
      }
    }
    dict for {key_clock sides} $times {
      if {[dict exists $sides min] && [dict exists $sides max]} {
        puts $channel [list arrival $key_clock [get_full_name $register] [dict get $sides min] [dict get $sides max]]
      }
    }
  }
  close $channel
  exit
}

# worst slack of the paths from an input or to an output, or none where no path starts or ends there
proc port_slack {port side} {
  set direction [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
  set ends [find_timing_paths $direction [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return none
  }
  return [format %.3f [sta::time_sta_ui [[lindex $ends 0] slack]]]
}

# registers and memories that see their active clock edge
proc active_edge {vertex} {
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

proc clocked {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $vertex]
  if {$edge eq ""} {
    return 0
  }
  set paths [$vertex path_iterator $edge max]
  set found 0
  while {[$paths has_next]} {
    if {[regexp {\(clock (prop|ideal)\)} [[$paths next] tag]]} {
      set found 1
    }
  }
  $paths finish
  return $found
}

sta::worst_slack_cmd max
set count {registers 0 memories 0 registers_clocked 0 memories_clocked 0}
foreach pin [all_registers -clock_pins] {
  set kind [expr {[get_property [$pin instance] ref_name] in $macro_masters ? "memories" : "registers"}]
  dict incr count $kind
  if {[clocked $pin]} {
    dict incr count ${kind}_clocked
  }
}

set ports [lsort -dictionary [lmap port [concat [all_inputs -no_clocks] [all_outputs]] {get_full_name $port}]]
set channel [open $out w]
puts $channel [format "# corner %s, %s on %s/mmu.v, %d of %d registers and %d of %d memories clocked" $corner \
  [file tail $sdc] [file tail $dir] [dict get $count registers_clocked] [dict get $count registers] \
  [dict get $count memories_clocked] [dict get $count memories]]
foreach port $ports {
  puts $channel "setup\t$port\t[port_slack $port max]"
  puts $channel "hold\t$port\t[port_slack $port min]"
}
close $channel
puts "sdc_timing: [llength $ports] ports of [file tail $dir]/mmu.v at $corner under [file tail $sdc] into $out,\
  [dict get $count registers_clocked] of [dict get $count registers] registers clocked"
