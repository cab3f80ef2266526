source flow/config.tcl
source flow/timing.tcl
suppress_message STA 1212

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set eco [setting ECO ""]
if {$eco eq ""} {
  error "eco: ECO must name the change"
}
set eco_dir [setting ECO_DIR build/eco/$eco/flow]
set eco_reports $eco_dir/reports
file mkdir $eco_reports
set part [setting ECO_PART edit]
set start [clock seconds]
proc elapsed {} {
  return "[expr {[clock seconds] - $::start}] s"
}

proc write_list {file items} {
  set channel [open $file w]
  puts $channel [join $items \n]
  close $channel
}
proc read_list {file} {
  set channel [open $file]
  set items [split [string trim [read $channel]] \n]
  close $channel
  return $items
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc is_register {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![[$inst getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc new_slack {names kind} {
  set worst ""
  foreach name $names {
    set pins [get_pins -quiet -of_objects [get_cells -quiet $name]]
    if {![llength $pins]} {
      error "eco: the timer finds no pin of $name"
    }
    foreach pin $pins {
      set slack [get_property $pin slack_$kind]
      if {$slack ne "" && $slack ne "INF" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  return $worst
}

if {$part eq "edit"} {
  set base_db [setting ECO_BASE build/flow/6_final.odb]
  set base_spef [setting ECO_SPEF build/flow/5_2_eco.spef]
  set edits [setting ECO_EDITS build/eco/${eco}/edits.tcl]
  foreach file [list $base_db $base_spef $edits] {
    if {![file exists $file]} {
      error "eco: no $file"
    }
  }

  read_corners
  read_db $base_db
  set block [ord::get_db_block]
  set ::clock_tree_built 1
  read_constraints
  set_dont_use $place_dont_use
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment

  # fill comes back after routing
  remove_fillers

  # the design before the change
  set before {}
  set clock_pins {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set before $name [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
        dict set clock_pins $name/[[$iterm getMTerm] getName] [[$iterm getNet] getName]
      }
    }
  }
  set clock_nets [lsort -unique [dict values $clock_pins]]
  set pins_before {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }

  global_route -start_incremental -allow_congestion
  read_spef -corner ss $base_spef
  read_spef -corner ff $base_spef
  puts "eco: base read after [elapsed]"

  # Latest clock arrival of each leaf before the change, as the clock report takes it, and the worst setup slack
  # that its registers launch and the worst hold slack that they capture. A new load makes the leaf later, which
  # costs setup on the paths it launches and hold on the paths it captures.
  set leaf_arrival {}
  set leaf_slack {}
  foreach pin [all_registers -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set net [[lindex [sta::sta_to_db_pin $pin] 0] getNet]
    if {$late eq "" || $early eq "" || $net eq "NULL"} {
      continue
    }
    set arrival [expr {($late + $early) / 2}]
    set name [$net getName]
    if {![dict exists $leaf_arrival $name] || [dict get $leaf_arrival $name] < $arrival} {
      dict set leaf_arrival $name $arrival
    }
    lassign [expr {[dict exists $leaf_slack $name] ? [dict get $leaf_slack $name] : {1e9 1e9}}] setup hold
    foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
      if {[get_property $other direction] eq "output"} {
        set slack [get_property $other slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $setup} {
          set setup $slack
        }
      } elseif {[get_full_name $other] ne [get_full_name $pin]} {
        set slack [get_property $other slack_min]
        if {$slack ne "" && $slack ne "INF" && $slack < $hold} {
          set hold $slack
        }
      }
    }
    dict set leaf_slack $name [list $setup $hold]
  }
  if {![dict size $leaf_arrival]} {
    error "eco: no clock arrival on any register"
  }
  set latest_arrival [tcl::mathfunc::max {*}[dict values $leaf_arrival]]

  # The network edit commands warn and return 0 on a name that matches nothing, so each one is checked here and an
  # edit list with a wrong name stops the run. make_net of this OpenROAD appends a number to the name that it is
  # given (eco_trial_mix became eco_trial_mix66445), so nets are made in the database under their own names.
  foreach command {make_instance make_net connect_pin disconnect_pin replace_cell} {
    rename $command checked_$command
    proc $command {args} [string map [list COMMAND $command] {
      set result [checked_COMMAND {*}$args]
      if {$result eq "0" || $result eq "NULL"} {
        error "eco: COMMAND $args failed"
      }
      return $result
    }]
  }
  proc make_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
      error "eco: make_net $name: the net exists"
    }
    odb::dbNet_create $block $name
    return $name
  }
  source $edits
  foreach command {make_instance make_net connect_pin disconnect_pin replace_cell} {
    rename $command {}
    rename checked_$command $command
  }

  # A new net named like an instance is renamed: extraction takes such a net's nodes for pins of the cell
  # (route-6's scan enable buffers).
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pins_before $name] && ![$net isSpecial] && [$block findInst $name] ne "NULL"} {
      set new_name ${name}_net
      for {set index 1} {[$block findNet $new_name] ne "NULL"} {incr index} {
        set new_name ${name}_net$index
      }
      $net rename $new_name
      incr renamed
    }
  }
  if {$renamed} {
    puts "eco: $renamed new nets named like a cell renamed NAME_net"
  }

  # what the edits changed
  set added {}
  set resized {}
  set present {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $before $name]} {
      dict set added $name $inst
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
      dict set resized $name $inst
    }
  }
  set removed {}
  foreach name [dict keys $before] {
    if {![dict exists $present $name]} {
      lappend removed $name
    }
  }
  puts "eco: edits add [dict size $added] cells, remove [llength $removed], resize [dict size $resized]"
  foreach inst [dict values $added] {
    if {[$inst getPlacementStatus] ne "NONE" && [$inst getPlacementStatus] ne "UNPLACED"} {
      error "eco: new cell [$inst getName] is placed already"
    }
  }

  # clock tree untouched: no clock pin changes its net, no new cell drives a clock pin, new registers on leaves
  set clock_errors {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      set pin $name/[[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[dict exists $clock_pins $pin]} {
        if {$net eq "NULL" || [$net getName] ne [dict get $clock_pins $pin]} {
          lappend clock_errors "$pin left clock net [dict get $clock_pins $pin]"
        }
      } elseif {$net eq "NULL" || [$net getName] ni $clock_nets} {
        lappend clock_errors "$pin is on no clock leaf of the tree"
      }
    }
  }
  foreach inst [dict values $added] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend clock_errors "[$inst getName] is a clock gate"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        foreach load [$net getITerms] {
          if {[[$load getMTerm] getSigType] eq "CLOCK"} {
            lappend clock_errors "[$inst getName] drives clock pin [[$load getInst] getName]/[[$load getMTerm] getName]"
          }
        }
      }
    }
  }
  if {[llength $clock_errors]} {
    puts [join [lmap error $clock_errors {string cat "eco: " $error}] \n]
    error "eco: the edits change the clock tree"
  }

  # new cells near the centroid of the pins that they connect
  # Nets of more than 40 pins (scan enable, resets) say little about where a cell belongs.
  set core [$block getCoreArea]
  proc pin_centroid {inst placed} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] eq "CLOCK" ||
          [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell ne $inst && [dict exists $placed [$cell getName]]} {
          lassign [dict get $placed [$cell getName]] cx cy
          set x [expr {$x + $cx}]
          set y [expr {$y + $cy}]
          incr count
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count == 0} {
      return {}
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
  }
  set placed {}
  foreach inst [$block getInsts] {
    if {![dict exists $added [$inst getName]]} {
      set box [$inst getBBox]
      dict set placed [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  # cells that only reach other new cells take their place in a later round
  set waiting [dict keys $added]
  for {set round 0} {[llength $waiting] && $round < 10} {incr round} {
    set found {}
    foreach name $waiting {
      set centre [pin_centroid [dict get $added $name] $placed]
      if {[llength $centre]} {
        dict set found $name $centre
      }
    }
    if {![dict size $found]} {
      break
    }
    dict for {name centre} $found {
      dict set placed $name $centre
    }
    set waiting [lmap name $waiting {expr {[dict exists $found $name] ? [continue] : $name}}]
  }
  if {[llength $waiting]} {
    error "eco: no placed pin reaches [join $waiting {, }]"
  }
  dict for {name inst} $added {
    lassign [dict get $placed $name] x y
    set master [$inst getMaster]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }

  # A cell resized to another outline is legalised with the new ones. One of the same outline (a threshold swap)
  # keeps its place and wires.
  proc master_outline {master} {
    return [list [$master getWidth] [$master getHeight]]
  }
  set free [dict keys $added]
  dict for {name inst} $resized {
    if {[master_outline [[ord::get_db] findMaster [dict get $before $name]]] ne [master_outline [$inst getMaster]]} {
      lappend free $name
    }
  }

  set free_lookup {}
  foreach name $free {
    dict set free_lookup $name 1
  }
  proc legalise {block free_lookup} {
    global place_padding
    set locked {}
    foreach inst [$block getInsts] {
      if {![dict exists $free_lookup [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set_placement_padding -global -left $place_padding -right $place_padding
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }
  legalise $block $free_lookup
  puts "eco: [llength $free] cells placed after [elapsed]"

  # Each new register moves to the nearest leaf of its own gating domain (the clones of one clock gate, or the
  # ungated leaf buffers) that arrives at least ECO_LEAF_MARGIN before the block's latest register, whose registers
  # launch with ECO_LEAF_SETUP of setup slack and capture with ECO_LEAF_HOLD of hold slack, and that has taken fewer
  # than ECO_LEAF_LOAD new registers. Left on the leaves that an edit names, the new load can make the latest
  # arrival later and the skew too large. A register further than ECO_LEAF_DISTANCE from its leaf buffer is moved
  # next to the buffer and legalised again, because a longer branch on a full leaf took the clock slew at TT over its
  # limit for every register on the leaf.
  proc leaf_domain {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        if {[string match ICG* [[$driver getMaster] getName]]} {
          return "gate [regsub {_clone[0-9]+$} [$driver getName] {}]"
        }
        if {[string match clock_leaf_* [$driver getName]]} {
          return free
        }
        return "driver [$driver getName]"
      }
    }
    return "net [$net getName]"
  }
  set leaf_margin [setting ECO_LEAF_MARGIN 15]
  set leaf_load [setting ECO_LEAF_LOAD 2]
  set leaf_setup [setting ECO_LEAF_SETUP 30]
  set leaf_hold [setting ECO_LEAF_HOLD 10]
  set leaf_distance [expr {[setting ECO_LEAF_DISTANCE 12] * [$block getDbUnitsPerMicron]}]
  set leaves {}
  dict for {name arrival} $leaf_arrival {
    set net [$block findNet $name]
    lassign [dict get $leaf_slack $name] setup hold
    if {$net eq "NULL" || $arrival > $latest_arrival - $leaf_margin || $setup < $leaf_setup || $hold < $leaf_hold} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set box [[$iterm getInst] getBBox]
        dict lappend leaves [leaf_domain $net] [list $net [$box xMin] [$box yMin]]
      }
    }
  }
  set leaf_taken {}
  set moved_to_leaf {}
  dict for {name inst} $added {
    if {![is_register $inst]} {
      continue
    }
    set clock [pin_net $inst CLK]
    set domain [leaf_domain $clock]
    lassign [$inst getLocation] x y
    set best {}
    foreach leaf [expr {[dict exists $leaves $domain] ? [dict get $leaves $domain] : {}}] {
      lassign $leaf net lx ly
      set taken [expr {[dict exists $leaf_taken [$net getName]] ? [dict get $leaf_taken [$net getName]] : 0}]
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$taken < $leaf_load && ($best eq "" || $distance < [lindex $best 1])} {
        set best [list $net $distance]
      }
    }
    if {$best eq ""} {
      puts "eco: $name keeps [$clock getName], no leaf of its domain ($domain) has room"
      continue
    }
    set leaf [lindex $best 0]
    dict incr leaf_taken [$leaf getName]
    if {$leaf ne $clock} {
      [$inst findITerm CLK] disconnect
      [$inst findITerm CLK] connect $leaf
    }
    puts [format "eco: %s on %s, arriving at %.1f ps, %.1f um away" $name [$leaf getName] \
      [dict get $leaf_arrival [$leaf getName]] [expr {[lindex $best 1] / double([$block getDbUnitsPerMicron])}]]
    if {[lindex $best 1] > $leaf_distance} {
      foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
          set box [[$iterm getInst] getBBox]
          $inst setLocation [$box xMin] [$box yMin]
        }
      }
      lappend moved_to_leaf $name
    }
  }
  if {[llength $moved_to_leaf]} {
    legalise $block $free_lookup
    foreach name $moved_to_leaf {
      set inst [dict get $added $name]
      set clock [pin_net $inst CLK]
      lassign [$inst getLocation] x y
      foreach iterm [$clock getITerms] {
        if {[$iterm isOutputSignal]} {
          set box [[$iterm getInst] getBBox]
          puts [format "eco: %s moved to %s, %.1f um away" $name [$clock getName] \
            [expr {(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / double([$block getDbUnitsPerMicron])}]]
        }
      }
    }
  }

  # A new cell's output net whose pins span more than ECO_BUFFER_LENGTH (half-perimeter, um) is driven through a
  # strong buffer placed next to its driver, which then drives the long wire to every load. On route-9 the new nets
  # over the slew limit of 320 ps at SS were two of 141 and 176 um, driven by an AND4x2 and an AO22x2 in SLVT (333.7
  # and 369.7 ps), the largest of their families; the sizing below mends setup only. A buffer at the loads' centroid
  # cleared the slew in the flow's extraction, but where the loads are spread it left long wires on both of its
  # sides, and the real-time priority's select path lost 215 ps in two such buffers (runs/eco-5.rst).
  set buffer_length [expr {[setting ECO_BUFFER_LENGTH 120] * [$block getDbUnitsPerMicron]}]
  set buffer_master [[ord::get_db] findMaster [setting ECO_BUFFER_CELL BUFx12f_ASAP7_75t_L]]
  if {$buffer_master eq "NULL"} {
    error "eco: no buffer cell [setting ECO_BUFFER_CELL BUFx12f_ASAP7_75t_L]"
  }
  # a buffer with its lower left corner at x, y in the core, which takes the given loads of the net onto its own
  proc insert_buffer {block master name net loads x y} {
    set core [$block getCoreArea]
    set buffer [odb::dbInst_create $block $master $name]
    set buffered_net [odb::dbNet_create $block ${name}_y]
    foreach load $loads {
      set pin [$load getMTerm]
      set load_inst [$load getInst]
      $load disconnect
      [$load_inst findITerm [$pin getName]] connect $buffered_net
    }
    $buffer setLocation [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}] \
      [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
    $buffer setPlacementStatus PLACED
    foreach buffer_pin [$buffer getITerms] {
      set mterm [$buffer_pin getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        $buffer_pin connect $net
      } else {
        $buffer_pin connect $buffered_net
      }
    }
    return $buffer
  }
  set buffered {}
  foreach {name inst} $added {
    if {[string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set xs {}
      set ys {}
      set loads {}
      foreach other [$net getITerms] {
        set box [[$other getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$other ne $iterm} {
          lappend loads $other
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      if {![llength $loads] || [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
          [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= $buffer_length} {
        continue
      }
      # a plain name, since the swap stage's list cannot give an escaped one back to the database
      regsub -all {[^A-Za-z0-9_]} ${name}_[[$iterm getMTerm] getName]_eco_buffer _ buffer_name
      set box [$inst getBBox]
      dict set buffered $buffer_name \
        [insert_buffer $block $buffer_master $buffer_name $net $loads [$box xMax] [$box yMin]]
    }
  }
  # new buffers join the cells that legalisation may move
  proc place_buffers {block buffers} {
    upvar added added free_lookup free_lookup free free
    dict for {name buffer} $buffers {
      dict set added $name $buffer
      dict set free_lookup $name 1
      lappend free $name
    }
    legalise $block $free_lookup
  }
  if {[dict size $buffered]} {
    place_buffers $block $buffered
    puts "eco: [dict size $buffered] new nets longer than [setting ECO_BUFFER_LENGTH 120] um buffered at their drivers"
  }

  # A net driven by a new buffer that spans more than ECO_REPEATER_LENGTH (half-perimeter, um) gets a second buffer
  # halfway from the first to its loads' centroid, since one BUFx12f left about 500 ps of slew at SS at the end of
  # 300 um.
  set repeater_length [expr {[setting ECO_REPEATER_LENGTH 180] * [$block getDbUnitsPerMicron]}]
  set repeated {}
  set drivers {}
  dict for {name inst} $added {
    if {[string match BUF* [[$inst getMaster] getName]]} {
      dict set drivers $name $inst
    }
  }
  dict for {buffer_name buffer} $drivers {
    set driver_pin {}
    foreach buffer_pin [$buffer getITerms] {
      if {[$buffer_pin isOutputSignal]} {
        set driver_pin $buffer_pin
      }
    }
    set net [$driver_pin getNet]
    set box [$buffer getBBox]
    set bx [expr {([$box xMin] + [$box xMax]) / 2}]
    set by [expr {([$box yMin] + [$box yMax]) / 2}]
    set xs [list $bx]
    set ys [list $by]
    set loads {}
    foreach other [$net getITerms] {
      if {$other ne $driver_pin} {
        set box [[$other getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend loads $other
      }
    }
    if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= $repeater_length} {
      continue
    }
    set cx [expr {([tcl::mathop::+ {*}[lrange $xs 1 end]]) / [llength $loads]}]
    set cy [expr {([tcl::mathop::+ {*}[lrange $ys 1 end]]) / [llength $loads]}]
    set x [expr {($bx + $cx) / 2 - [$buffer_master getWidth] / 2}]
    set y [expr {($by + $cy) / 2 - [$buffer_master getHeight] / 2}]
    dict set repeated ${buffer_name}_repeater \
      [insert_buffer $block $buffer_master ${buffer_name}_repeater $net $loads $x $y]
  }
  if {[dict size $repeated]} {
    place_buffers $block $repeated
    puts "eco: [dict size $repeated] nets of new buffers longer than [setting ECO_REPEATER_LENGTH 180] um repeated halfway"
  }

  # flops of each chain, traced back from scan_out through scan flops and the buffers of the shift path
  proc chain_lengths {block} {
    global scan_chains
    set lengths {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
      set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
      set count 0
      while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver $iterm
          }
        }
        if {$driver eq "NULL"} {
          if {[$block findBTerm "scan_in\[$chain\]"] ni [$net getBTerms]} {
            error "eco: chain $chain ends at [$net getName], not at scan_in"
          }
          break
        }
        set inst [$driver getInst]
        if {[$inst findITerm SI] ne "NULL"} {
          incr count
          set net [pin_net $inst SI]
        } else {
          set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
          if {[llength $inputs] != 1} {
            error "eco: chain $chain passes [$inst getName], neither a scan flop nor a buffer"
          }
          set net [[lindex $inputs 0] getNet]
        }
        if {$net eq "NULL" || $count > 100000} {
          error "eco: chain $chain is broken at [$inst getName]"
        }
      }
      lappend lengths $count
    }
    return $lengths
  }
  set lengths_before [chain_lengths $block]

  # scan: each new register goes into the chain just ahead of the nearest register on its clock leaf
  set stitched 0
  dict for {name inst} $added {
    if {![is_register $inst]} {
      continue
    }
    foreach pin {SI SE} {
      if {[$inst findITerm $pin] eq "NULL"} {
        error "eco: new register $name has no $pin pin"
      }
      if {[pin_net $inst $pin] ne "NULL"} {
        error "eco: $pin of new register $name is connected already"
      }
    }
    set clock [pin_net $inst CLK]
    lassign [dict get $placed $name] x y
    set best {}
    foreach iterm [$clock getITerms] {
      set other [$iterm getInst]
      if {[dict exists $added [$other getName]] || [$other findITerm SI] eq "NULL" ||
          [pin_net $other SI] eq "NULL" || [pin_net $other SE] eq "NULL"} {
        continue
      }
      lassign [dict get $placed [$other getName]] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $other $distance]
      }
    }
    if {$best eq ""} {
      error "eco: no scan register on [$clock getName] for $name"
    }
    set next [lindex $best 0]
    set shift_in [pin_net $next SI]
    set output [pin_net $inst QN]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block "${name}_scan_q"]
      [$inst findITerm QN] connect $output
    }
    [$next findITerm SI] disconnect
    [$inst findITerm SI] connect $shift_in
    [$next findITerm SI] connect $output
    [$inst findITerm SE] connect [pin_net $next SE]
    puts "eco: $name shifts into [$next getName] ([$clock getName])"
    incr stitched
  }
  set lengths [chain_lengths $block]
  set lines {}
  set chain_growth 0
  for {set chain 0} {$chain < [llength $lengths]} {incr chain} {
    set length [lindex $lengths $chain]
    set base_length [lindex $lengths_before $chain]
    lappend lines "chain $chain $length"
    incr chain_growth [expr {$length - $base_length}]
    if {$length != $base_length} {
      puts "eco: chain $chain from $base_length to $length flops"
    }
  }
  if {$chain_growth != $stitched} {
    error "eco: $stitched new registers stitched, but the chains grew by $chain_growth"
  }
  write_list $eco_reports/eco_scan_lengths.txt $lines

  # Sign-off's frozen clock tree counts each new register as a change, so the ECO's configuration includes this list
  # of them.
  set registers {}
  dict for {name inst} $added {
    if {[is_register $inst]} {
      lappend registers "\"[string map {\\ {}} $name]\""
    }
  }
  write_list $eco_reports/eco_frozen.toml [list {[frozen]} "except = \[[join $registers {, }]\]"]
  puts "eco: $stitched new registers stitched"

  # timing of the new logic
  # Only paths through new cells are judged. New nets have no parasitics until they are routed, which makes setup
  # look better and hold worse than it will be, so setup keeps the flow's margin at global routing and hold the
  # base ECO stage's.
  set eco_hold_margin_ps [setting ECO_HOLD_MARGIN 5]
  proc report_new {added when} {
    set setup [new_slack [dict keys $added] max]
    set hold [new_slack [dict keys $added] min]
    puts "eco: new logic $when: setup [expr {$setup eq "" ? "none" : $setup}] ps,\
      hold [expr {$hold eq "" ? "none" : $hold}] ps"
    return [list $setup $hold]
  }
  set before_repair {}
  dict for {name inst} $added {
    dict set before_repair $name [[$inst getMaster] getName]
  }
  lassign [report_new $added placed] setup hold

  # Setup is mended by sizing: each new cell on a failing path takes the next faster member of its family (the SLVT
  # flavor, then the next drive strength), all at once, for up to three rounds. repair_timing with the base held
  # took every setup miss of the block (1,144 on rtprio's edit on route-6) and had not finished its first endpoint
  # after ten minutes, and trying each size of each cell in turn took as long.
  proc speed_rank {master} {
    regexp {x([0-9]+)f?_ASAP7_75t_([A-Z]+)$} $master -> drive flavor
    return [expr {2 * $drive + ($flavor eq "SL")}]
  }
  proc faster {master} {
    global place_dont_use
    if {![regexp {^(.+)x[0-9]+f?_ASAP7_75t_(L|SL)$} $master -> stem]} {
      return {}
    }
    set rank [speed_rank $master]
    set next {}
    foreach lib [[ord::get_db] getLibs] {
      foreach candidate [$lib getMasters] {
        set name [$candidate getName]
        if {![regexp "^${stem}x\[0-9\]+f?_ASAP7_75t_(L|SL)\$" $name]} {
          continue
        }
        set allowed 1
        foreach pattern $place_dont_use {
          if {[string match $pattern $name]} {
            set allowed 0
          }
        }
        set candidate_rank [speed_rank $name]
        if {$allowed && $candidate_rank > $rank && ($next eq "" || $candidate_rank < [speed_rank $next])} {
          set next $name
        }
      }
    }
    return $next
  }
  set sized 0
  # a round that leaves setup worse (larger loads on the base's drivers) is taken back, and sizing stops
  for {set round 1} {$round <= 3 && $setup ne "" && $setup < $route_setup_margin_ps} {incr round} {
    set changed {}
    dict for {name inst} $added {
      set slack [new_slack [list $name] max]
      if {$slack ne "" && $slack < $route_setup_margin_ps} {
        set next [faster [[$inst getMaster] getName]]
        if {$next ne ""} {
          dict set changed $name [[$inst getMaster] getName]
          replace_cell [get_cells $name] $next
        }
      }
    }
    set previous [list $setup $hold]
    lassign [report_new $added "sizing round $round ([dict size $changed] cells)"] setup hold
    if {$setup < [lindex $previous 0]} {
      dict for {name master} $changed {
        replace_cell [get_cells $name] $master
      }
      lassign $previous setup hold
      puts "eco: sizing round $round taken back"
      break
    }
    if {![dict size $changed]} {
      break
    }
  }
  dict for {name inst} $added {
    if {[[$inst getMaster] getName] ne [dict get $before_repair $name]} {
      incr sized
    }
  }
  if {$sized} {
    puts "eco: $sized new cells sized"
  }
  if {$setup ne "" && $setup < $route_setup_margin_ps} {
    puts "eco: the new logic misses setup, with the margin of $route_setup_margin_ps ps, by\
      [format %.1f [expr {$route_setup_margin_ps - $setup}]] ps"
  }

  # Hold is mended one endpoint at a time. repair_timing takes every hold miss of the base too, and with the base
  # held it stopped on a new net (RSZ-3009).
  set endpoints {}
  foreach inst [dict values $added] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[is_register $inst] && [[$iterm getMTerm] getName] in {D SI}} {
        dict set endpoints "[$inst getName]/[[$iterm getMTerm] getName]" 1
      }
      if {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[is_register [$load getInst]] && [[$load getMTerm] getName] in {D SI}} {
            dict set endpoints "[[$load getInst] getName]/[[$load getMTerm] getName]" 1
          }
        }
      }
    }
  }
  set hold_buffers 0
  foreach endpoint [dict keys $endpoints] {
    for {set count 0} {$count < 4} {incr count} {
      set slack [get_property [get_pins $endpoint] slack_min]
      if {$slack eq "INF" || $slack >= $eco_hold_margin_ps} {
        break
      }
      insert_buffer -load_pins [get_pins $endpoint] -buffer_cell $port_buffer -buffer_name eco_hold \
        -net_name eco_hold
      incr hold_buffers
    }
  }
  puts "eco: $hold_buffers hold buffers"

  set grown 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] && ![dict exists $added $name]} {
      dict set added $name $inst
      dict set free_lookup $name 1
      lappend free $name
      incr grown
    } elseif {[dict exists $added $name] && [dict get $before_repair $name] ne [[$inst getMaster] getName]} {
      incr grown
    }
  }
  if {$grown} {
    legalise $block $free_lookup
  }
  lassign [report_new $added final] setup hold
  set outputs {}
  foreach name [dict keys $added] {
    lappend outputs {*}[get_pins -quiet -of_objects [get_cells -quiet $name] -filter "direction == output"]
  }
  if {[llength $outputs]} {
    report_checks -path_delay max -through $outputs -corner ss -fields {fanout cap slew} \
      > $eco_reports/eco_new_paths.txt
    report_checks -path_delay min -through $outputs -corner ff >> $eco_reports/eco_new_paths.txt
  }
  write_list $eco_reports/eco_slack.txt [list "new_setup_slack_ps $setup" "new_hold_slack_ps $hold"]

  # nets of moved cells and nets whose pins changed lose their wires
  set nets {}
  foreach name $free {
    set inst [$block findInst $name]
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
  # the global router drops the wires of every net that it routes again, so the others keep theirs aside
  set kept {}
  foreach inst [dict values $resized] {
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
  puts "eco: [dict size $nets] nets to route after [elapsed]"

  write_list $eco_reports/eco_moved.txt $free
  write_list $eco_reports/eco_nets.txt [dict keys $nets]
  write_db $eco_dir/5_eco_placed.odb
  puts "eco: placed database written after [elapsed]"
  exit 0
}

if {$part eq "route"} {
  read_db $eco_dir/5_eco_placed.odb
  set block [ord::get_db_block]
  set nets {}
  foreach name [read_list $eco_reports/eco_nets.txt] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set nets $name $net
    }
  }
  set moved [lmap name [read_list $eco_reports/eco_moved.txt] {$block findInst $name}]

  # The router can stop with DRT-1231, a pin without access point, on a net that the change left alone (the stage-2
  # kill on release-4's base, at walker[2].walk.stage1_fill_sent$_DFFE_PP_/SI). mk/eco.mk then lists the pin and
  # runs this part again, and the pin's net loses its wire too.
  set access_list $eco_reports/eco_access.txt
  if {[file exists $access_list]} {
    foreach pin_name [read_list $access_list] {
      set slash [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "eco: no instance for the pin $pin_name"
      }
      set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set nets [$net getName] $net
      puts "eco: [$net getName] routed again for $pin_name"
    }
  }

  # the changed nets among every other net's wires, as the base's ECO stage routes them; flow/eco_check.tcl follows
  source flow/eco_route.tcl
  file delete -force $eco_reports/eco_routed.txt
  route_changed_nets $block $nets $moved $eco_reports/eco_drc.rpt $eco_reports/eco_routed.txt
  puts "eco: detailed routing done after [elapsed]"
  write_db $eco_dir/5_eco_routed.odb
  exit 0
}

if {$part eq "finish"} {
  read_db $eco_dir/5_eco_swapped.odb

  # fill and stream out, as the finish stage does
  filler_placement $fill_cells
  global_connect
  check_placement
  write_db $eco_dir/6_final.odb
  write_def $eco_dir/6_final.def
  write_verilog $eco_dir/6_final.v
  set lefs [join [concat [list $tech_lef] $cell_lefs $macro_lefs] ,]
  set gds [join $cell_gds ,]
  exec klayout -zz -rd def=$eco_dir/6_final.def -rd lefs=$lefs -rd gds=$gds -rd layer_map=$layer_map \
    -rd out=$eco_dir/6_final.gds -r flow/gds.py >@ stdout 2>@ stderr
  puts "eco: final database and GDS written after [elapsed]"
  exit 0
}

if {$part eq "report"} {
  read_corners
  read_db $eco_dir/6_final.odb
  set ::clock_tree_built 1
  read_constraints
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $eco_dir/6_final.spef
  read_spef $eco_dir/6_final.spef
  set report [open $eco_reports/eco_timing.txt w]
  foreach corner {ss ff} {
    puts $report [format "worst_setup_slack_ps_%s %.1f" $corner [sta::worst_slack -max -corner $corner]]
    puts $report [format "worst_hold_slack_ps_%s %.1f" $corner [sta::worst_slack -min -corner $corner]]
  }
  set placed [read_list $eco_reports/eco_moved.txt]
  if {[llength $placed]} {
    foreach {label kind} {setup max hold min} {
      set slack [new_slack $placed $kind]
      puts $report "new_logic_${label}_slack_ps [expr {$slack eq "" ? "none" : [format %.1f $slack]}]"
    }
  }
  set channel [open $eco_reports/eco_drc.rpt]
  puts $report "router_violations [regexp -all {violation type} [read $channel]]"
  close $channel
  foreach line [read_list $eco_reports/eco_check.txt] {
    puts $report $line
  }
  close $report
  report_checks -path_delay max -group_path_count 5 -corner ss > $eco_reports/eco_paths.txt
  report_checks -path_delay min -group_path_count 5 -corner ff >> $eco_reports/eco_paths.txt
  exit 0
}

error "eco: ECO_PART $part is none of edit, route, finish, report"
