source flow/config.tcl
source flow/timing.tcl
set_thread_count $threads
suppress_message STA 1212

read_corners
read_db $build_dir/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

read_constraints
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $place_dont_use

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# The macros' clock pins come off the net while the registers are clustered, then get buffers of their own on the
# nearest tap.
set clock_net [[$block findBTerm clk] getNet]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne $clock_net} {
      error "cts: [$inst getName] is not clocked by clk"
    }
    $pin disconnect
    lappend macro_clocks $pin
  }
}

# H-tree: a trunk from the clk pin to the core's centre, a 2-way split into the two square halves, then buffered
# 4-way taps down to $htree_levels levels. A node that falls in the macro row moves to the nearest channel.
set core [$block getCoreArea]
set x0 [microns [$core xMin]]
set y0 [microns [$core yMin]]
set width [microns [$core dx]]
set height [microns [$core dy]]
set macro_rows {}
set channels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_rows [list [microns [$box yMin]] [microns [$box yMax]]]
  }
}
set row_bottom [tcl::mathfunc::min {*}[lmap row $macro_rows {lindex $row 0}]]
set row_top [tcl::mathfunc::max {*}[lmap row $macro_rows {lindex $row 1}]]
set gaps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "MY"} {
    set box [$inst getBBox]
    lappend channels [expr {[microns [$box xMax]] + $macro_channel / 2}]
  }
}
set macro_east [tcl::mathfunc::max {*}[lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [microns [[$inst getBBox] xMax]] : 0}}]]
lappend channels [expr {($macro_east + $x0 + $width) / 2}]

proc node_place {x y} {
  global row_bottom row_top channels
  if {$y > $row_bottom - 1.0 && $y < $row_top + 1.0} {
    set best [lindex $channels 0]
    foreach channel $channels {
      if {abs($channel - $x) < abs($best - $x)} {
        set best $channel
      }
    }
    set x $best
  }
  return [list $x $y]
}

set buffer_count 0
proc add_buffer {name x y input {master_name ""}} {
  global block dbu buffer_count htree_buffer
  if {$master_name eq ""} {
    set master_name $htree_buffer
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_clk"]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  incr buffer_count
  return $output
}

set die [$block getDieArea]
set root [add_buffer htree_root [expr {[microns [$die xMax]] / 2}] [expr {$y0 + $height - 1.0}] $clock_net \
  $htree_trunk_buffer]
set center [add_buffer htree_center {*}[node_place [expr {$x0 + $width / 2}] [expr {$y0 + $height / 2}]] $root \
  $htree_trunk_buffer]
set level {}
foreach side {0 1} {
  set x [expr {$x0 + $width / 4 + $side * $width / 2}]
  set y [expr {$y0 + $height / 2}]
  set net [add_buffer htree_1_$side {*}[node_place $x $y] $center $htree_trunk_buffer]
  lappend level [list $net $x $y [expr {$width / 2}] $height]
}
for {set depth 2} {$depth <= $htree_levels} {incr depth} {
  set next {}
  set index 0
  foreach node $level {
    lassign $node net x y span_x span_y
    foreach dx {-1 1} {
      foreach dy {-1 1} {
        set child_x [expr {$x + $dx * $span_x / 4}]
        set child_y [expr {$y + $dy * $span_y / 4}]
        set child [add_buffer htree_${depth}_$index {*}[node_place $child_x $child_y] $net \
          [expr {$depth < $htree_levels ? $htree_trunk_buffer : $htree_buffer}]]
        lappend next [list $child $child_x $child_y [expr {$span_x / 2}] [expr {$span_y / 2}]]
        incr index
      }
    }
  }
  set level $next
}
set leaves [lmap node $level {lindex $node 0}]
puts "cts: H-tree of $buffer_count buffers, [llength $leaves] taps"

proc nearest_tap {x y} {
  set best {}
  foreach node $::level {
    set distance [expr {abs([lindex $node 1] - $x) + abs([lindex $node 2] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [lindex $node 0]]
    }
  }
  return [lindex $best 1]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Below each tap there is one stage: a buffer or a clone of the clock gate for each cluster of registers. A deeper
# tree below the taps put the mean arrival near 400 ps at SS, over the insertion limit of 350 ps.
proc bisect {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$span_x >= $span_y ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size] [bisect [lrange $sorted $half end] $size]]
}

proc centroid {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

proc place_at {inst x y} {
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

# free registers
set groups {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match htree_* [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [center $inst] x y
  dict lappend groups [nearest_tap $x $y] [list $iterm $x $y]
}
set free_buffers 0
dict for {tap items} $groups {
  foreach cluster [bisect $items $cts_cluster_size] {
    set net [add_buffer "clock_leaf_$free_buffers" {*}[centroid $cluster] $tap $leaf_buffer]
    foreach item $cluster {
      [lindex $item 0] disconnect
      [lindex $item 0] connect $net
    }
    incr free_buffers
  }
}
puts "cts: free registers behind $free_buffers leaf buffers"

# gated registers: the gate is cloned for each cluster, at the cluster
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set leaf_gate_master [[ord::get_db] findMaster $leaf_gate]
set clones 0
set gate_clones {}
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set groups {}
  foreach iterm [$gated_net getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $gate} {
      lassign [center $inst] x y
      dict lappend groups [nearest_tap $x $y] [list $iterm $x $y]
    }
  }
  $gate swapMaster $leaf_gate_master
  dict set gate_clones $gate {}
  set first 1
  dict for {tap items} $groups {
    foreach cluster [bisect $items $cts_cluster_size] {
      if {$first} {
        set clone $gate
        set net $gated_net
        [$gate findITerm CLK] disconnect
        set first 0
      } else {
        set name "[$gate getName]_clone$clones"
        set clone [odb::dbInst_create $block $leaf_gate_master $name]
        dict lappend gate_clones $gate $clone
        foreach pin {ENA SE} {
          [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "${name}_gclk"]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach item $cluster {
          [lindex $item 0] disconnect
          [lindex $item 0] connect $net
        }
        incr clones
      }
      [$clone findITerm CLK] connect $tap
      place_at $clone {*}[centroid $cluster]
    }
  }
}
puts "cts: [llength $gates] clock gates, $clones clones"

# The clones of a gate share its enable and test-enable nets, which span the gate's registers across the block:
# unbuffered, they reached 2.5 ns of slew at sign-off (runs/signoff-1.rst). Each gets a tree of its own, built from
# the clones up by the same bisection, so that no net drives more than $clone_enable_fanout pins.
set enable_buffers 0
proc enable_tree {gate pin pins} {
  global block clone_enable_buffer clone_enable_fanout enable_buffers
  set source [[$gate findITerm $pin] getNet]
  set items [lmap iterm $pins {concat [list $iterm] [center [$iterm getInst]]}]
  set depth 0
  while {[llength $items] > $clone_enable_fanout || $depth == 0} {
    set next {}
    foreach cluster [bisect $items $clone_enable_fanout] {
      set name "[$gate getName]_[string tolower $pin]_$enable_buffers"
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $clone_enable_buffer] $name]
      place_at $inst {*}[centroid $cluster]
      set net [odb::dbNet_create $block "${name}_net"]
      [$inst findITerm Y] connect $net
      foreach item $cluster {
        [lindex $item 0] disconnect
        [lindex $item 0] connect $net
      }
      [$inst findITerm A] connect $source
      lappend next [concat [list [$inst findITerm A]] [centroid $cluster]]
      incr enable_buffers
    }
    set items $next
    incr depth
  }
  return $depth
}
set enable_depth 0
foreach gate $gates {
  set gated [concat [list $gate] [dict get $gate_clones $gate]]
  if {[llength $gated] < 2} {
    continue
  }
  foreach pin {ENA SE} {
    set depth [enable_tree $gate $pin [lmap inst $gated {$inst findITerm $pin}]]
    set enable_depth [expr {max($enable_depth, $depth)}]
  }
}
puts "cts: clone enables behind $enable_buffers buffers, at most $enable_depth deep"

# each macro on a buffer of its own, at the same depth as the registers
set macro_buffers 0
foreach pin $macro_clocks {
  lassign [center [$pin getInst]] x y
  lassign [$pin getAvgXY] found pin_x pin_y
  set net [add_buffer "clock_macro_$macro_buffers" [microns $pin_x] [microns $pin_y] [nearest_tap $x $y] \
    $macro_clock_buffer]
  $pin connect $net
  incr macro_buffers
}
puts "cts: [llength $macro_clocks] macro clock pins on buffers of their own"

# A tap over dense logic carries up to 40 leaf drivers, more than its largest size drives in step with the others.
# Such a tap is split: a second buffer on the same level-3 net takes half of its drivers, at their centroid.
set split_taps 0
foreach node $level {
  set net [lindex $node 0]
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend items [concat [list $iterm] [center [$iterm getInst]]]
    }
  }
  if {[llength $items] <= $tap_split_loads} {
    continue
  }
  set halves [bisect $items [expr {([llength $items] + 1) / 2}]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set split [add_buffer "[$driver getName]_split" {*}[centroid [lindex $halves 1]] \
    [[$driver findITerm A] getNet] [[$driver getMaster] getName]]
  foreach item [lindex $halves 1] {
    [lindex $item 0] disconnect
    [lindex $item 0] connect $split
  }
  incr split_taps
}
puts "cts: $split_taps taps split"

# A node that was moved out of the macro row sits a long leg away from the loads that its nominal place gave it (one
# tap stood 35 um east of its 27 leaf drivers). Each tap, then each level-3 node, goes to the centroid of its loads.
proc move_to_loads {inst} {
  set items {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend items [concat [list $iterm] [center [$iterm getInst]]]
    }
  }
  if {[llength $items]} {
    lassign [centroid $items] x y
    place_at $inst [expr {$x - [microns [[$inst getMaster] getWidth]] / 2}] $y
  }
}
foreach depth [list $htree_levels [expr {$htree_levels - 1}]] {
  foreach inst [$block getInsts] {
    if {[string match htree_${depth}_* [$inst getName]]} {
      move_to_loads $inst
    }
  }
}

set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement
global_connect

# timing with the tree
set ::clock_tree_built 1
read_sdc constraints/mmu_func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

# Balance by sizing. The taps, then the leaf drivers, are sized one step at a time towards the median latency of the
# registers below them. A step down is taken back if it leaves the driver's output slew over $clock_slew_limit_ps at
# SS.

# SS's late arrival alone: in this session the early one is FF's
proc latency {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin arrival_max_rise])}]
  }
  return $worst
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

# register and macro clock pins below a clock driver
proc sink_pins {inst} {
  set pins {}
  foreach iterm [[[output_pin $inst] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set sink [$iterm getInst]
    if {[string match clock_* [$sink getName]] || [string match ICG* [[$sink getMaster] getName]]} {
      set pins [concat $pins [sink_pins $sink]]
    } else {
      lappend pins [get_pins "[$sink getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

proc output_slew {inst} {
  return [get_property [get_pins "[$inst getName]/[[[output_pin $inst] getMTerm] getName]"] slew_max]
}

# one target for every driver given: the median of their latencies
proc balance {ladders} {
  global balance_rounds balance_tolerance_ps clock_slew_limit_ps
  set sinks {}
  dict for {inst ladder} $ladders {
    dict set sinks $inst [sink_pins $inst]
  }
  set moves 0
  for {set round 0} {$round < $balance_rounds} {incr round} {
    set latencies {}
    dict for {inst pins} $sinks {
      if {[llength $pins]} {
        dict set latencies $inst [latency $pins]
      }
    }
    set sorted [lsort -real [dict values $latencies]]
    set target [lindex $sorted [expr {[llength $sorted] / 2}]]
    dict for {inst value} $latencies {
      set ladder [dict get $ladders $inst]
      set master [[$inst getMaster] getName]
      set index [lsearch -exact $ladder $master]
      if {$value > $target + $balance_tolerance_ps && $index < [llength $ladder] - 1} {
        replace_cell [get_cells [$inst getName]] [lindex $ladder [expr {$index + 1}]]
        incr moves
      } elseif {$value < $target - $balance_tolerance_ps && $index > 0} {
        replace_cell [get_cells [$inst getName]] [lindex $ladder [expr {$index - 1}]]
        if {[output_slew $inst] > $clock_slew_limit_ps} {
          replace_cell [get_cells [$inst getName]] $master
        } else {
          incr moves
        }
      }
    }
  }
  return [list $moves $target]
}

proc ladder {sizes} {
  return [lmap size $sizes {format %s%s $size $::clock_cell_suffix}]
}

set taps {}
set leaves {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match htree_${htree_levels}_* $name]} {
    dict set taps $inst [ladder $tap_sizes]
  } elseif {[string match clock_leaf_* $name] || [string match clock_macro_* $name]} {
    dict set leaves $inst [ladder $leaf_buffer_sizes]
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    dict set leaves $inst [ladder $leaf_gate_sizes]
  }
}
lassign [balance $taps] moves target
puts [format "cts: %d taps balanced in %d steps to %.1f ps" [dict size $taps] $moves $target]
lassign [balance $leaves] moves target
puts [format "cts: %d leaf drivers balanced in %d steps to %.1f ps" [dict size $leaves] $moves $target]
# the resizer wants its estimates made again after cells were swapped behind its back
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
set report [open $report_dir/cts_clock.txt w]
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set electrical [sta::redirect_string_end]
puts $report "slew_and_capacitance_violations [regexp -all -line {^\S+.*\(VIOLATED\)$} $electrical]"

foreach corner {ss ff} {
  puts $report [format "worst_setup_slack_ps_%s %.1f" $corner [sta::worst_slack -max -corner $corner]]
  puts $report [format "worst_hold_slack_ps_%s %.1f" $corner [sta::worst_slack -min -corner $corner]]
}
close $report
report_clock_skew > $report_dir/cts_skew.txt
report_checks -path_delay max -group_path_count 5 -corner ss > $report_dir/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -corner ff >> $report_dir/cts_paths.txt

write_db $build_dir/4_cts.odb
