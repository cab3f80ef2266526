source flow/config.tcl
source flow/timing.tcl
set_thread_count $threads
suppress_message STA 1212

# The base's stage by default. A functional ECO names its routed database, a SPEF to extract into, its output and
# its report folder, and keeps the clock tree's cells and every register as they are, since its sign-off holds
# them to the base.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set input_db [setting SWAP_INPUT $build_dir/5_2_eco.odb]
set spef [setting SWAP_SPEF $build_dir/5_2_eco.spef]
set swap_reports [setting SWAP_REPORTS $report_dir]
set extract [setting SWAP_EXTRACT 0]
set keep_clock [setting SWAP_KEEP_CLOCK 0]

read_corners
read_db $input_db
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_dont_use $place_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

if {$extract} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}

# The resizer's callbacks need the global router's grid, even when no net is routed again.
global_route -start_incremental -allow_congestion
read_spef -corner ss $spef
read_spef -corner ff $spef
set kept {}
if {$keep_clock} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
      dict set kept [$inst getName] 1
    }
  }
  # buffers and inverters of the clock tree, from the clk port down to the registers
  set nets [list [[$block findBTerm clk] getNet]]
  set visited {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$iterm isInputSignal] || [$master isBlock] ||
            ([$master isSequential] && ![string match ICG* [$master getName]]) ||
            [dict exists $visited [$inst getName]]} {
          continue
        }
        dict set visited [$inst getName] 1
        dict set kept [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  foreach name [dict keys $kept] {
    set_dont_touch [get_cells $name]
  }
  puts "swap: [dict size $kept] registers and clock cells kept"
}

proc swap_slacks {when} {
  foreach corner {ss ff} {
    puts [format "swap: %s: setup %.1f ps, hold %.1f ps at %s" $when [sta::worst_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] $corner]
  }
}
swap_slacks "extracted"

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Nets that the ECO stage routed again came out up to 37 ps slower than their estimate on route-8 (the router
# detours round the held wiring). Threshold swaps keep every wire, so this round works on the extracted wires
# themselves and its result is the final timing.
set swap_setup_margin_ps 5
repair_timing -setup -setup_margin $swap_setup_margin_ps -sequence "vt_swap" -skip_buffering -skip_gate_cloning \
  -skip_pin_swap -skip_size_down -skip_last_gasp

# drivers of nets over the slew limit take the SLVT flavor of their cell
proc slew_drivers {report} {
  set block [ord::get_db_block]
  report_check_types -max_slew -violators > $report
  set drivers {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> pin_name]} {
      continue
    }
    set slash [string last / $pin_name]
    # the report prints the names that the database keeps with escaped brackets
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\[ \\[ \] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "swap: no instance for the slew pin $pin_name"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  close $channel
  return $drivers
}
dict for {name inst} [slew_drivers $swap_reports/swap_slew.txt] {
  set master [[$inst getMaster] getName]
  if {[dict exists $kept $name]} {
    puts "swap: slew driver $name ($master) is kept"
  } elseif {[regsub {_ASAP7_75t_(L|R)$} $master _ASAP7_75t_SL faster] &&
      [[ord::get_db] findMaster $faster] ne "NULL"} {
    replace_cell [get_cells $name] $faster
  } else {
    puts "swap: slew driver $name ($master) has no faster flavor"
  }
}
swap_slacks "swapped"

# Useful skew by flavor, on the base only (a functional ECO keeps the base's tree). On route-12 the last setup misses
# were all-SLVT paths from the banks' hit registers into the dispatcher's miss buffer, whose capture clock came 57 ps
# before the launch clock through an SLVT leaf buffer; a threshold swap of a data cell could not reach them. A failing
# endpoint's leaf buffer (a buffer of the tree that drives only register clock pins), and then the tree's buffer
# that drives that leaf, takes a slower flavor, RVT or LVT, which keeps its outline and wires and delays the capture
# edge of its registers. A swap stays only where the endpoint's slack rises, the worst setup slack at SS does not
# fall, the total negative setup slack at SS does not grow, the worst hold slack at each corner stays at or above the
# smaller of its value before and the hold margin, and no more pins break a slew limit: the library's, and 60 ps on
# clock pins, which sign-off holds at typical and this session at SS.
proc clock_buffer {inst {flavors SL}} {
  return [expr {$inst ne "NULL" && [regexp "^BUFx\[0-9\]+f?_ASAP7_75t_($flavors)\$" [[$inst getMaster] getName]]}]
}
# the leaf buffer that clocks a register, and the tree's buffer that drives that leaf, where each is a buffer whose
# loads are only register clock pins or, for the second, buffers; of the two, those still SLVT
proc clock_drivers {register_pin} {
  set block [ord::get_db_block]
  set name [get_full_name $register_pin]
  set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\[ \\[ \] \\]} $inst_name]]
  }
  if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
    return {}
  }
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked]} {
      set net [$iterm getNet]
    }
  }
  set drivers {}
  for {set level 0} {$level < 2 && $net ne "NULL"} {incr level} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {!([$iterm isClocked] || ($level > 0 && [clock_buffer [$iterm getInst] SL|L|R]))} {
        return $drivers
      }
    }
    if {![clock_buffer $driver SL|L|R]} {
      return $drivers
    }
    if {[clock_buffer $driver]} {
      lappend drivers $driver
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return $drivers
}
proc endpoint_slack {pin} {
  set path_end [lindex [find_timing_paths -path_delay max -corner ss -to $pin] 0]
  return [sta::time_sta_ui [$path_end slack]]
}
proc setup_state {} {
  return [list [sta::worst_slack -max -corner ss] [sta::total_negative_slack -corner ss -max] \
    [sta::worst_slack -min -corner ss] [sta::worst_slack -min -corner ff] [sta::max_slew_violation_count]]
}
if {!$keep_clock} {
  set skew_hold_margin_ps 4
  set_max_transition -clock_path 60 [get_clocks clk]
  set tried {}
  set skewed 0
  while {[sta::worst_slack -max -corner ss] < $swap_setup_margin_ps} {
    set buffer NULL
    foreach path_end [find_timing_paths -path_delay max -corner ss -group_path_count 100 -endpoint_path_count 1 \
        -slack_max $swap_setup_margin_ps] {
      set endpoint [[$path_end vertex] pin]
      foreach candidate [clock_drivers $endpoint] {
        if {![dict exists $tried [$candidate getName]]} {
          set buffer $candidate
          break
        }
      }
      if {$buffer ne "NULL"} {
        break
      }
    }
    if {$buffer eq "NULL"} {
      break
    }
    set buffer_name [$buffer getName]
    dict set tried $buffer_name 1
    set master [[$buffer getMaster] getName]
    set endpoint_name [get_full_name $endpoint]
    set slack [endpoint_slack $endpoint]
    lassign [setup_state] worst tns hold_ss hold_ff slews
    set best {}
    foreach flavor {R L} {
      regsub {_SL$} $master _$flavor slower
      replace_cell [get_cells $buffer_name] $slower
      lassign [setup_state] worst_now tns_now hold_ss_now hold_ff_now slews_now
      set slack_now [endpoint_slack $endpoint]
      set taken [expr {$slack_now > $slack && $worst_now >= $worst && $tns_now >= $tns && $slews_now <= $slews &&
        $hold_ss_now >= min($hold_ss, $skew_hold_margin_ps) && $hold_ff_now >= min($hold_ff, $skew_hold_margin_ps)}]
      puts [format "swap: clock buffer %s to %s for %s: slack %.1f to %.1f ps, worst %.1f to %.1f ps, hold %.1f/%.1f ps%s" \
        $buffer_name $slower $endpoint_name $slack $slack_now $worst $worst_now $hold_ss_now $hold_ff_now \
        [expr {$taken ? "" : ", not taken"}]]
      if {$taken && ($best eq "" || $slack_now > [lindex $best 1])} {
        set best [list $slower $slack_now]
      }
    }
    if {$best eq ""} {
      replace_cell [get_cells $buffer_name] $master
    } else {
      replace_cell [get_cells $buffer_name] [lindex $best 0]
      incr skewed
    }
  }
  puts "swap: $skewed clock buffers of [dict size $tried] tried take a slower flavor"
  swap_slacks "skewed"

  # Spread of the clock by flavor. On route-13 the arrivals at SS spread over 94.5 ps after routing and the ECO
  # stage. Two of the eight level-2 branches of the H-tree came about 30 ps after the rest, because the level-1 net
  # above them detours round the trunk that shares its row, and within the branches the earliest pins sat on leaves
  # and gate clones that drive one to three registers. So, while the spread passes the limit less a margin, one of
  # the clock cells above the earliest pin that is not above the latest takes a slower flavor, the one nearest the
  # root first, which moves the most of the early side. A swap stays only where the spread narrows, under the
  # conditions above. The session holds both corners, so it reads the late arrival, which is the slow corner's and
  # spreads about 5% wider than the mean of early and late that make clock-report holds to the limit.
  set spread_target_ps [expr {1.05 * ($skew_limit_ps - 5)}]
  set clock_pins [all_registers -clock_pins]
  proc clock_spread {pins} {
    set earliest ""
    set latest ""
    set first 1e9
    set last -1e9
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq ""} {
        continue
      }
      if {$arrival < $first} {
        set first $arrival
        set earliest $pin
      }
      if {$arrival > $last} {
        set last $arrival
        set latest $pin
      }
    }
    return [list [expr {$last - $first}] $earliest $latest]
  }
  # clock cells from a register's clock pin up to the clk port, the nearest first
  proc clock_path {register_pin} {
    set block [ord::get_db_block]
    set name [get_full_name $register_pin]
    set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\[ \\[ \] \\]} $inst_name]]
    }
    set path {}
    while {$inst ne "NULL"} {
      set net NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
          set net [$iterm getNet]
        }
      }
      set inst NULL
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            lappend path $inst
          }
        }
      }
    }
    return $path
  }
  set spread_swaps 0
  set spread_tried {}
  lassign [clock_spread $clock_pins] spread earliest latest
  puts [format "swap: clock spread %.1f ps at ss (late arrivals), target %.1f ps" $spread $spread_target_ps]
  while {$spread > $spread_target_ps} {
    set above_latest {}
    foreach inst [clock_path $latest] {
      dict set above_latest [$inst getName] 1
    }
    set candidates {}
    foreach inst [lreverse [clock_path $earliest]] {
      if {![dict exists $above_latest [$inst getName]] && ![dict exists $spread_tried [$inst getName]] &&
          [regexp {^(BUFx[0-9]+f?|ICGx[0-9]+)_ASAP7_75t_SL$} [[$inst getMaster] getName]]} {
        lappend candidates $inst
      }
    }
    set taken_name ""
    foreach inst $candidates {
      set driver_name [$inst getName]
      set master [[$inst getMaster] getName]
      dict set spread_tried $driver_name 1
      lassign [setup_state] worst tns hold_ss hold_ff slews
      set best {}
      foreach flavor {R L} {
        regsub {_SL$} $master _$flavor slower
        replace_cell [get_cells $driver_name] $slower
        lassign [setup_state] worst_now tns_now hold_ss_now hold_ff_now slews_now
        set spread_now [lindex [clock_spread $clock_pins] 0]
        set taken [expr {$spread_now < $spread && $worst_now >= min($worst, $swap_setup_margin_ps) &&
          $tns_now >= $tns && $slews_now <= $slews &&
          $hold_ss_now >= min($hold_ss, $skew_hold_margin_ps) && $hold_ff_now >= min($hold_ff, $skew_hold_margin_ps)}]
        puts [format "swap: clock driver %s to %s for %s: spread %.1f to %.1f ps, worst %.1f to %.1f ps, hold %.1f/%.1f ps%s" \
          $driver_name $slower [get_full_name $earliest] $spread $spread_now $worst $worst_now $hold_ss_now \
          $hold_ff_now [expr {$taken ? "" : ", not taken"}]]
        if {$taken && ($best eq "" || $spread_now < [lindex $best 1])} {
          set best [list $slower $spread_now]
        }
      }
      if {$best eq ""} {
        replace_cell [get_cells $driver_name] $master
      } else {
        replace_cell [get_cells $driver_name] [lindex $best 0]
        set taken_name $driver_name
        break
      }
    }
    if {$taken_name eq ""} {
      puts "swap: no clock cell above the earliest clock pin [get_full_name $earliest] takes a slower flavor"
      break
    }
    incr spread_swaps
    lassign [clock_spread $clock_pins] spread earliest latest
  }
  puts [format "swap: %d clock drivers take a slower flavor for the spread, now %.1f ps at ss (late arrivals)" \
    $spread_swaps $spread]
  swap_slacks "spread"
}

# only the flavor may change here
set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "swap: new instance $name"
  }
  set old [dict get $before $name]
  set new [[$inst getMaster] getName]
  if {$old ne $new} {
    regsub {_ASAP7_75t_[A-Z]+$} $old {} old_stem
    regsub {_ASAP7_75t_[A-Z]+$} $new {} new_stem
    if {$old_stem ne $new_stem} {
      error "swap: $name changed from $old to $new"
    }
    puts "swap: $name $old to $new"
    lappend swaps "$name $new"
  }
}
set channel [open $swap_reports/swap_list.txt w]
puts -nonewline $channel [join [lmap line $swaps {string cat $line \n}] ""]
close $channel
puts "swap: [llength $swaps] cells to swap"

# In this session the resizer's moves dropped the wires of every net on a swapped cell (12 opens in sign-off's LVS
# on route-8), so the swaps are made again on the database as read, by the database alone, in a session of its own.
set ::env(SWAP_LIST) $swap_reports/swap_list.txt
exec openroad -no_init -threads $threads -exit flow/eco_swap_apply.tcl >@ stdout 2>@ stderr
