source flow/config.tcl
source flow/timing.tcl
set_thread_count $threads
suppress_message STA 1212

read_corners
read_db $build_dir/5_route.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints
set_dont_use $place_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set start [clock seconds]

# global routes for the nets that the repair changes
global_route -start_incremental -allow_congestion
read_spef -corner ss $build_dir/5_route.spef
read_spef -corner ff $build_dir/5_route.spef
puts "eco: global routes and extracted wires read after [expr {[clock seconds] - $start}] s"
proc eco_slacks {when} {
  foreach corner {ss ff} {
    puts [format "eco: %s: setup %.1f ps, hold %.1f ps at %s" $when [sta::worst_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] $corner]
  }
}
eco_slacks "routed"

# repair on the extracted wires
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set eco_hold_margin_ps 5
# Setup is repaired by sizing and threshold swaps only. Every other move ran into the incremental global routes of
# the routed database: rebuffering stopped on a net whose route missed two of its pins (RSZ-0074, also with every
# guide cleared first), and with estimated global-route parasitics the update of the changed routes failed (GRT-0703).
repair_timing -setup -setup_margin $setup_margin_ps -sequence "vt_swap,sizeup" -skip_buffering -skip_gate_cloning \
  -skip_pin_swap -skip_last_gasp
repair_timing -hold -hold_margin $eco_hold_margin_ps -max_buffer_percent $hold_buffer_percent
eco_slacks "repaired"
puts "eco: repair done after [expr {[clock seconds] - $start}] s"

# only new and resized cells move
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
puts "eco: [llength $changed] cells added or resized"

# nets on those cells, and any other net whose pins changed, lose their wires
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && ![dict exists $nets $name] && (![dict exists $pins_before $name] ||
      [dict get $pins_before $name] ne [net_pins $net])} {
    dict set nets $name $net
  }
}
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
global_connect
puts "eco: [dict size $nets] nets routed again"

set_thread_count 12
file delete -force $report_dir/eco_drc.rpt
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
puts "eco: detailed routing done after [expr {[clock seconds] - $start}] s"
write_db $build_dir/5_2_eco.odb

# reports on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_2_eco.spef
read_spef $build_dir/5_2_eco.spef
set report [open $report_dir/eco_timing.txt w]
foreach corner {ss ff} {
  puts $report [format "worst_setup_slack_ps_%s %.1f" $corner [sta::worst_slack -max -corner $corner]]
  puts $report [format "worst_hold_slack_ps_%s %.1f" $corner [sta::worst_slack -min -corner $corner]]
}
set channel [open $report_dir/eco_drc.rpt]
puts $report "router_violations [regexp -all {violation type} [read $channel]]"
close $channel
close $report
report_checks -path_delay max -group_path_count 5 -corner ss > $report_dir/eco_paths.txt
report_checks -path_delay min -group_path_count 5 -corner ff >> $report_dir/eco_paths.txt
