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

# cells and connections before the change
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
if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
  # trial edits in place of the repair, under names of their own
  source $::env(ECO_EDITS)
  set eco_name eco_trial
} else {
  set eco_name eco
  # Every net routed here again left about one marker of the router's checker for two nets on route-8 (397 on 722
  # nets), so the repair changes as little as it can. Setup and slew get small margins, because the threshold swaps
  # of flow/eco_swap.tcl follow on the extracted wires (-21.4 to +14.4 ps and the last slew pin on route-8), and hold
  # a small one, because the flow's extraction gave sign-off's hold exactly there (+10.4 ps at FF).
  set eco_setup_margin_ps 5
  set eco_hold_margin_ps 4
  repair_design -slew_margin 3 -cap_margin 3

  # repeaters on long nets still over the slew limit
  # repair_design leaves some long nets of the biggest buffers as they are: on route-13 scan_en's net61184 (345 ps
  # at the far loads on the extracted wires) and net52567 (334 ps), both driven by a BUFx16f, failed sign-off's slew
  # check. Each net whose pins repair_design did not change and whose extracted slew at a load passes the limit less
  # the margin gets a buffer halfway from its driver to those loads, which then drives them.
  set eco_slew_margin_pct 10
  # the libraries' default max_transition
  set slew_limit_ps 320
  set_max_transition [expr {$slew_limit_ps * (100 - $eco_slew_margin_pct) / 100.0}] [current_design]
  report_check_types -max_slew -violators > $report_dir/eco_slew_before.txt
  set_max_transition $slew_limit_ps [current_design]
  set far_loads {}
  set channel [open $report_dir/eco_slew_before.txt]
  foreach line [split [read $channel] \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> pin_name]} {
      continue
    }
    set pin [get_pins $pin_name]
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} {
      dict lappend far_loads $name [sta::sta_to_db_pin $pin]
    }
  }
  close $channel
  set repeaters 0
  dict for {name loads} $far_loads {
    set net [$block findNet $name]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "eco: slew net $name has no driver"
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set sum_x 0
    set sum_y 0
    set load_pins {}
    foreach iterm [lsort -unique $loads] {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set count [llength $load_pins]
    set x [expr {($driver_x + $sum_x / $count) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {($driver_y + $sum_y / $count) / 2.0 / [$block getDbUnitsPerMicron]}]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $load_pins -location [list $x $y] \
      -buffer_name eco_repeater -net_name eco_repeater_net
    puts [format "eco: repeater at (%.1f, %.1f) um for %d loads of %s" $x $y $count $name]
    incr repeaters
  }
  puts "eco: $repeaters repeaters on long nets"

  # Setup is repaired by threshold swaps first, which keep the cell's outline and wires, and then by sizing. On
  # route-5, at -42 ps over 94 endpoints, sizing moved 629 cells and gave the router 3,790 nets, past 25 GB. Every
  # other move ran into the incremental global routes of the routed database: rebuffering stopped on a net whose
  # route missed two of its pins (RSZ-0074), and with estimated global-route parasitics the update of the changed
  # routes failed (GRT-0703).
  repair_timing -setup -setup_margin $eco_setup_margin_ps -sequence "vt_swap,sizeup" -skip_buffering \
    -skip_gate_cloning -skip_pin_swap -skip_last_gasp
  repair_timing -hold -hold_margin $eco_hold_margin_ps -max_buffer_percent $hold_buffer_percent
}
eco_slacks "changed"
puts "eco: cells changed after [expr {[clock seconds] - $start}] s"

# A threshold swap keeps the cell's outline, pins and obstructions (its implant layers aside), and so its place and
# wires. Only new cells and cells of another outline move.
proc master_outline {master} {
  global outlines
  set name [$master getName]
  if {![info exists outlines($name)]} {
    set outline [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend outline [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] \
            [$box yMax]
        }
      }
    }
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {[$layer getType] in {ROUTING CUT}} {
        lappend outline [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    set outlines($name) $outline
  }
  return $outlines($name)
}
set swapped {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![dict exists $before $name]} {
    dict set moved $name $inst
  } elseif {[dict get $before $name] ne [$master getName]} {
    if {[master_outline [[ord::get_db] findMaster [dict get $before $name]]] eq [master_outline $master]} {
      dict set swapped $name $inst
    } else {
      dict set moved $name $inst
    }
  }
  if {![dict exists $moved $name] && [$inst getPlacementStatus] eq "PLACED"} {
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
puts "eco: [dict size $moved] cells added or of another outline, [dict size $swapped] swapped in place"

# nets on the moved cells, and any other net whose pins changed, lose their wires
set nets {}
foreach inst [dict values $moved] {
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

# The global router drops the wires of every net that it routes again, so the nets of swapped cells keep theirs
# aside meanwhile.
set kept {}
foreach inst [dict values $swapped] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $nets [$net getName]] && [$net getWire] ne "NULL"} {
      dict set kept [$net getName] [list $net [$net getWire]]
      [$net getWire] detach
    }
  }
}
global_route -end_incremental -allow_congestion
foreach {net wire} [concat {*}[dict values $kept]] {
  $wire attach $net
}
global_connect
puts "eco: [dict size $nets] nets routed again, [dict size $kept] kept on swapped cells"

# the changed nets among every other net's wires (flow/eco_route.tcl); flow/eco_check.tcl follows
source flow/eco_route.tcl
file delete -force $report_dir/eco_routed.txt
route_changed_nets $block $nets [dict values $moved] $report_dir/${eco_name}_drc.rpt $report_dir/eco_routed.txt
puts "eco: detailed routing done after [expr {[clock seconds] - $start}] s"
write_db $build_dir/5_2_${eco_name}.odb
