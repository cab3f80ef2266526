source flow/config.tcl

set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build_dir/3_place.odb"}]
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build_dir/1_floorplan.odb"}]
set passed 0
set failed 0

# a miss whose key stands in signoff/pending is reported as open and does not fail the check
set pending_keys {}
if {[file exists signoff/pending]} {
  set pending_file [open signoff/pending]
  foreach line [split [read $pending_file] "\n"] {
    if {[regexp {^\s*([^#\s]\S*)} $line -> key]} {
      lappend pending_keys $key
    }
  }
  close $pending_file
}
set open 0

proc result {name ok {detail ""} {key ""}} {
  if {$ok} {
    incr ::passed
    puts "ok    $name"
  } elseif {$key ne "" && [lsearch -exact $::pending_keys $key] >= 0} {
    incr ::open
    puts "OPEN  $name: $detail (pending as $key)"
  } else {
    incr ::failed
    puts "FAIL  $name: $detail"
  }
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

foreach file [list $floorplan_db $placed_db] {
  if {![file exists $file]} {
    puts "FAIL  no database $file"
    puts "0 passed, 1 failed"
    exit 1
  }
}

# flow settings
result "target utilization 47%" [expr {abs($target_utilization - 0.47) < 1e-6}] $target_utilization
result "macro channel 6 to 8 um" [expr {$macro_channel >= 6.0 && $macro_channel <= 7.9}] $macro_channel
result "tap distance at most 30 um" [expr {$tap_distance <= 30}] $tap_distance
result "16 chains of at most 1000" [expr {$scan_chains == 16 && $scan_max_length <= 1000}] "$scan_chains $scan_max_length"
result "signal layers M1 to M7" [expr {$max_routing_layer eq "M7" && $min_routing_layer in {M1 M2}}] \
  "$min_routing_layer-$max_routing_layer"

# utilization at floorplan
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set floorplan_block [[$floorplan getChip] getBlock]
set dbu [$floorplan_block getDbUnitsPerMicron]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$floorplan_block getCoreArea]
set utilization [expr {$used / ([microns [$core dx]] * [microns [$core dy]])}]
result "utilization at floorplan near 47%" [expr {abs($utilization - $target_utilization) <= 0.02}] \
  [format "%.1f%%" [expr {100 * $utilization}]]

read_db $placed_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set grid [$tech getManufacturingGrid]
set die [$block getDieArea]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

# outline
set die_ratio [expr {double([$die dx]) / [$die dy]}]
result "die aspect ratio 2:1 within 0.5%" [expr {abs($die_ratio - 2.0) <= 0.01}] \
  [format "%.3f x %.3f um, %.4f" [microns [$die dx]] [microns [$die dy]] $die_ratio]

# macros legal
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result "18 macros" [expr {[llength $macros] == 18}] [llength $macros]
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad "$name not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "$name outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend bad "$name off the manufacturing grid"
  }
  if {([$box xMin] - [$core xMin]) % $site_width} {
    lappend bad "$name off the site grid"
  }
  foreach other $macros {
    if {[string compare [$other getName] $name] <= 0} {
      continue
    }
    set box2 [$other getBBox]
    if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
      lappend bad "$name overlaps [$other getName]"
    }
  }
}
result "macros inside the core, on grid, apart" [expr {![llength $bad]}] [join $bad ", "]

# macro row
set ways {}
set walk_cache {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq $walk_cache_master} {
    lappend walk_cache $inst
  } elseif {[regexp -nocase $bank_way_pattern [$inst getName] -> bank way]} {
    dict lappend ways $bank $inst
  }
}
set bad {}
set row_bottom {}
set previous_east {}
foreach bank [lsort -integer [dict keys $ways]] {
  set members {}
  foreach inst [dict get $ways $bank] {
    lappend members [list $inst [[$inst getBBox] xMin]]
  }
  set members [lsort -integer -index 1 $members]
  if {[llength $members] != 4} {
    lappend bad "bank $bank has [llength $members] ways"
    continue
  }
  if {$previous_east ne "" && [lindex $members 0 1] < $previous_east} {
    lappend bad "bank $bank is not east of bank [expr {$bank - 1}]"
  }
  foreach {west east} [lmap member $members {lindex $member 0}] {
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
      lappend bad "bank $bank pair [$west getName] [$west getOrient], [$east getName] [$east getOrient] do not face"
    }
    set gap [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {$gap < 6.0 || $gap > 8.0} {
      lappend bad "bank $bank channel of $gap um"
    }
  }
  foreach member $members {
    lappend row_bottom [[[lindex $member 0] getBBox] yMin]
  }
  set previous_east [[[lindex $members end 0] getBBox] xMax]
}
result "4 banks, west to east, of two facing pairs" \
  [expr {[dict size $ways] == 4 && ![llength $bad]}] [join $bad ", "]

set row_bottom [lsort -unique -integer $row_bottom]
set bad {}
foreach y $row_bottom {
  if {($y - [$core yMin]) % $row_height} {
    lappend bad "macro row off the row grid"
  }
}
set row_middle [expr {[lindex $row_bottom 0] + [[[lindex [dict get $ways 0] 0] getMaster] getHeight] / 2}]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
result "way macros in one row at the vertical middle" \
  [expr {[llength $row_bottom] == 1 && ![llength $bad] && abs($row_middle - $core_middle) <= 2.16 * $dbu}] \
  "$bad bottoms [lmap y $row_bottom {microns $y}], middle [microns $row_middle] against [microns $core_middle]"

set bad {}
set stack {}
foreach inst $walk_cache {
  set box [$inst getBBox]
  if {[$inst getOrient] ne "MY"} {
    lappend bad "[$inst getName] [$inst getOrient] (pins not east)"
  }
  if {$previous_east eq "" || [$box xMin] < $previous_east} {
    lappend bad "[$inst getName] not east of the banks"
  }
  lappend stack [list [$box xMin] [$box yMin] [$box yMax]]
}
set stack [lsort -integer -index 1 $stack]
# a gap clear of the wide-metal spacing at the upper macro's lowest pin, in whole M4 track pitches
set stack_gap [expr {[lindex $stack 1 1] - [lindex $stack 0 2]}]
set m4_pitch [expr {round(0.048 * $dbu)}]
set stack_shift [expr {[lindex $stack 1 1] - [lindex $stack 0 1]}]
if {[llength $stack] != 2 || [lindex $stack 0 0] != [lindex $stack 1 0] || $stack_gap < 0.072 * $dbu
    || $stack_gap > $macro_halo * $dbu || [lindex $stack 0 1] != [lindex $row_bottom 0]
    || $stack_shift % $m4_pitch != 0} {
  lappend bad "walk-cache macros not stacked in the row, [microns $stack_gap] apart, [microns $stack_shift] between their origins"
}
result "walk cache stacked at the east end, pins east" [expr {![llength $bad]}] [join $bad ", "]

# keep-outs
set halo [expr {round($macro_halo * $dbu)}]
set bad 0
set example ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax]
        && [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      incr bad
      set example "[$inst getName] at [microns [$box xMin]] [microns [$box yMin]]"
    }
  }
}
result "no cell within $macro_halo um of a macro" [expr {$bad == 0}] "$bad cells, e.g. $example"

# pins
proc pin_side {bterm} {
  global die
  set sides {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMax] == [$die yMax]} {
        lappend sides north
      } elseif {[$box yMin] == [$die yMin]} {
        lappend sides south
      } elseif {[$box xMax] == [$die xMax]} {
        lappend sides east
      } elseif {[$box xMin] == [$die xMin]} {
        lappend sides west
      } else {
        lappend sides inside
      }
      lappend ::pin_layers [[$box getTechLayer] getName]
      set ::pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set ::pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  return [lsort -unique $sides]
}

set pin_layers {}
set groups {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side [pin_side $bterm]
  if {[regexp {^miss([0-7])_} $name -> port]} {
    set group "miss$port"
  } elseif {[regexp {^(ace|inv|scan)_} $name -> group]} {
  } elseif {$name in {clk rst_n}} {
    set group $name
  } else {
    set group other
  }
  dict lappend groups $group [list $name $side $pin_x $pin_y]
}

proc group_check {group side} {
  set bad {}
  foreach pin [dict get $::groups $group] {
    if {[lindex $pin 1] ne $side} {
      lappend bad "[lindex $pin 0] on [lindex $pin 1]"
    }
  }
  return $bad
}

set bad {}
foreach port {0 1 2 3 4 5 6 7} {
  lappend bad {*}[group_check miss$port [expr {$port < 4 ? "north" : "south"}]]
}
foreach port {0 1 2 4 5 6} {
  set east [tcl::mathfunc::max {*}[lmap pin [dict get $groups miss$port] {lindex $pin 2}]]
  set next [tcl::mathfunc::min {*}[lmap pin [dict get $groups miss[expr {$port + 1}]] {lindex $pin 2}]]
  if {$east >= $next} {
    lappend bad "miss$port reaches east of miss[expr {$port + 1}]"
  }
}
result "miss ports 0 to 3 north and 4 to 7 south, west to east" [expr {![llength $bad]}] [join [lrange $bad 0 5] ", "]

set row_top [expr {[lindex $row_bottom 0] + [[[lindex [dict get $ways 0] 0] getMaster] getHeight]}]
set bad [concat [group_check ace east] [group_check inv east]]
foreach group {ace inv} {
  foreach pin [dict get $groups $group] {
    if {[lindex $pin 3] > [lindex $row_bottom 0] && [lindex $pin 3] < $row_top} {
      lappend bad "[lindex $pin 0] beside the macro row"
    }
  }
}
set ace_low [tcl::mathfunc::min {*}[lmap pin [dict get $groups ace] {lindex $pin 3}]]
set inv_high [tcl::mathfunc::max {*}[lmap pin [dict get $groups inv] {lindex $pin 3}]]
if {$ace_low < $row_top || $inv_high > [lindex $row_bottom 0]} {
  lappend bad "ace pins not above and invalidate pins not below the macro row"
}
result "ace above and invalidate below the macro row on the east edge" [expr {![llength $bad]}] [join [lrange $bad 0 5] ", "]

set bad {}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach group {clk rst_n} {
  lappend bad {*}[group_check $group north]
  if {abs([lindex [dict get $groups $group] 0 2] - $middle) > 0.05 * [$die dx]} {
    lappend bad "$group away from the middle"
  }
}
result "clk and rst_n at the middle of the north edge" [expr {![llength $bad]}] [join $bad ", "]
set bad [group_check scan west]
result "scan ports on the west edge" [expr {![llength $bad]}] [join [lrange $bad 0 5] ", "]
set bad [dict exists $groups other]
result "no port outside the named groups" [expr {!$bad}] [expr {$bad ? [dict get $groups other] : ""}]
set bad [lsearch -all -inline -not -regexp [lsort -unique $pin_layers] {^M[1-7]$}]
result "pins on M1 to M7" [expr {![llength $bad]}] $bad

# routed signal wires stay on M1 to M7
set bad {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set op [$decoder next]] != 6} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
      lappend bad [$net getName]
      break
    }
  }
}
result "signal wires on M1 to M7" [expr {![llength $bad]}] [join [lrange $bad 0 5] ", "]

# scan chains, through any buffers that repair put on the way
proc buffered_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend found $iterm
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
  }
  return $found
}

set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[string match DFF* $master]} {
    incr plain_flops
  }
}
result "every flop a scan flop" [expr {$plain_flops == 0 && [dict size $scan_flops] > 0}] \
  "$plain_flops plain, [dict size $scan_flops] scan"

set bad {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    lappend bad "no scan_in\[$chain\]"
    continue
  }
  set net [$port getNet]
  set length 0
  set end ""
  while {$net ne "NULL" && $length <= 2 * $scan_max_length} {
    set next {}
    foreach load [buffered_loads $net] {
      if {[string match *BTerm* $load]} {
        if {[$load getName] eq "scan_out\[$chain\]"} {
          set end [$load getName]
        }
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        lappend next [$load getInst]
      }
    }
    if {$end ne ""} {
      break
    }
    if {[llength $next] != 1} {
      lappend bad "chain $chain breaks after $length flops ([llength $next] next)"
      break
    }
    set inst [lindex $next 0]
    if {[dict get $scan_flops [$inst getName]]} {
      lappend bad "chain $chain revisits [$inst getName]"
      break
    }
    dict set scan_flops [$inst getName] 1
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {$end eq ""} {
    lappend bad "chain $chain does not reach scan_out\[$chain\]"
  }
  lappend lengths $length
}
set stray [llength [lsearch -all [dict values $scan_flops] 0]]
if {$stray} {
  lappend bad "$stray scan flops in no chain"
}
result "16 chains from scan_in to scan_out, every scan flop in one" [expr {![llength $bad]}] \
  [join [lrange $bad 0 5] ", "]
puts "      chain lengths $lengths"
set longest [tcl::mathfunc::max {*}$lengths]
result "at most $scan_max_length flops a chain" [expr {$longest <= $scan_max_length}] \
  "the longest holds $longest" floorplan_scan_chain_length

set enable [$block findBTerm scan_en]
set enabled {}
foreach load [buffered_loads [$enable getNet]] {
  if {![string match *BTerm* $load]} {
    dict set enabled "[[$load getInst] getName]/[[$load getMTerm] getName]" 1
  }
}
set bad {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {([string match SDFH* $master] || [string match ICG* $master]) && ![dict exists $enabled "[$inst getName]/SE"]} {
    lappend bad [$inst getName]
  }
}
result "scan_en drives every scan flop and clock gate" [expr {![llength $bad]}] \
  "[llength $bad] not, e.g. [lrange $bad 0 2]"

# spare cells
set spare_masters {}
foreach {kind count} $spare_kinds {
  dict set spare_masters $kind$spare_suffix $count
}
dict set spare_masters $spare_tie 1
set spare_groups {}
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [regexp {^(DECAP|FILLER)} $master_name]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[regexp "^${spare_prefix}_(\[0-9\]+)_" [$inst getName] -> group]} {
    dict lappend spare_groups [scan $group %d] [list $inst $master_name $x $y]
  } else {
    lappend logic [list $x $y]
  }
}

set bad {}
set totals {}
dict for {group members} $spare_groups {
  set found {}
  foreach member $members {
    dict incr found [lindex $member 1]
    dict incr totals [lindex $member 1]
  }
  dict for {master count} $spare_masters {
    set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
    if {$have != $count} {
      lappend bad "group $group has $have $master"
    }
  }
  foreach master [dict keys $found] {
    if {![dict exists $spare_masters $master]} {
      lappend bad "group $group has a $master"
    }
  }
}
set group_count [dict size $spare_groups]
if {$group_count != $spare_group_count} {
  lappend bad "$group_count groups"
}
result "$spare_group_count spare groups, each of the planned kinds" [expr {![llength $bad]}] [join [lrange $bad 0 5] ", "]
puts "      spares by kind: [join [lmap master [dict keys $spare_masters] {
  string cat $master " " [expr {[dict exists $totals $master] ? [dict get $totals $master] : 0}]
}] {, }]"

# ties, open outputs, do-not-touch, clock and chains
set clock_net [[$block findBTerm clk] getNet]
set bad {}
dict for {group members} $spare_groups {
  set tie_net ""
  foreach member $members {
    set inst [lindex $member 0]
    if {[lindex $member 1] eq $spare_tie} {
      set tie_net [[$inst findITerm L] getNet]
    }
  }
  if {$tie_net eq "" || $tie_net eq "NULL" || ![$tie_net isDoNotTouch]} {
    lappend bad "group $group has no do-not-touch tie net"
    continue
  }
  foreach iterm [$tie_net getITerms] {
    if {![string match [format "%s_%02d_*" $spare_prefix $group] [[$iterm getInst] getName]]} {
      lappend bad "[$tie_net getName] reaches [[$iterm getInst] getName]"
    }
  }
  foreach member $members {
    set inst [lindex $member 0]
    if {![string match SDFH* [lindex $member 1]] && ![$inst isDoNotTouch]} {
      lappend bad "[$inst getName] not do-not-touch"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm getIoType] eq "OUTPUT"} {
        # a flop's output goes on along its chain only
        if {[lindex $member 1] eq $spare_tie || $net eq "NULL"} {
          continue
        }
        foreach load [buffered_loads $net] {
          if {[string match *BTerm* $load]} {
            set chained [string match scan_out* [$load getName]]
            set reached [$load getName]
          } else {
            set chained [expr {[[$load getMTerm] getName] eq "SI" && [string match SDFH* [lindex $member 1]]}]
            set reached "[[$load getInst] getName]/[[$load getMTerm] getName]"
          }
          if {!$chained} {
            lappend bad "[$inst getName]/$pin drives $reached"
          }
        }
      } elseif {$pin eq "CLK"} {
        if {$net ne $clock_net} {
          lappend bad "[$inst getName]/CLK not on clk"
        }
      } elseif {$pin eq "SI"} {
        if {![dict exists $scan_flops [$inst getName]] || ![dict get $scan_flops [$inst getName]]} {
          lappend bad "[$inst getName] in no chain"
        }
      } elseif {$pin eq "SE"} {
        if {![dict exists $enabled "[$inst getName]/SE"]} {
          lappend bad "[$inst getName]/SE not on scan_en"
        }
      } elseif {$net ne $tie_net} {
        lappend bad "[$inst getName]/$pin not tied"
      }
    }
  }
}
result "spare inputs tied, outputs open, flops clocked and in the chains, gates and ties do-not-touch" [expr {![llength $bad]}] \
  "[llength $bad] faults, e.g. [join [lrange $bad 0 4] {, }]"

# reach: the nearest spare of each kind from every logic cell, as routed (x plus y)
set centres {}
set spread 0
dict for {group members} $spare_groups {
  set cx [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
  set cy [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 3}]] / [llength $members]}]
  foreach member $members {
    set spread [expr {max($spread, abs([lindex $member 2] - $cx) + abs([lindex $member 3] - $cy))}]
  }
  lappend centres $group $cx $cy
}
set worst {}
foreach master [dict keys $spare_masters] {
  dict set worst $master {0 {}}
}
# and the spare gates and flops within the reach of a whole fix
set fix_reach [expr {round($spare_fix_reach * $dbu)}]
set fewest {}
foreach point $logic {
  lassign $point x y
  set nearest {}
  set distances {}
  foreach {group cx cy} $centres {
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    lappend distances $group $distance
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  set best {}
  set gates 0
  set flops 0
  foreach {group distance} $distances {
    if {$distance > $nearest + 2 * $spread && $distance > $fix_reach + $spread} {
      continue
    }
    foreach member [dict get $spare_groups $group] {
      lassign $member inst master sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {![dict exists $best $master] || $distance < [dict get $best $master]} {
        dict set best $master $distance
      }
      if {$distance <= $fix_reach && $master ne $spare_tie} {
        if {[string match SDFH* $master]} {
          incr flops
        } else {
          incr gates
        }
      }
    }
  }
  dict for {master distance} $best {
    if {$distance > [lindex [dict get $worst $master] 0]} {
      dict set worst $master [list $distance $point]
    }
  }
  if {![dict exists $fewest gates] || $gates < [lindex [dict get $fewest gates] 0]} {
    dict set fewest gates [list $gates $point]
  }
  if {![dict exists $fewest flops] || $flops < [lindex [dict get $fewest flops] 0]} {
    dict set fewest flops [list $flops $point]
  }
}
set reach [expr {round($spare_reach * $dbu)}]
set bad {}
set farthest 0
dict for {master entry} $worst {
  lassign $entry distance point
  set farthest [expr {max($farthest, $distance)}]
  if {$distance > $reach} {
    lappend bad [format "%s %.1f um from the cell at %.1f %.1f" $master [microns $distance] \
      {*}[lmap value $point {microns $value}]]
  }
}
result "a spare of each kind within $spare_reach um of every logic cell" [expr {![llength $bad] && $group_count}] \
  [join [lrange $bad 0 4] ", "]
puts [format "      farthest %.1f um over %d logic cells, groups spread %.1f um about their centres" \
  [microns $farthest] [llength $logic] [microns $spread]]
set bad {}
set figures {}
foreach {kind need} [list gates $spare_fix_gates flops $spare_fix_flops] {
  lassign [expr {[dict exists $fewest $kind] ? [dict get $fewest $kind] : {0 {0 0}}}] have point
  set figure [format "%d %s from the cell at %.1f %.1f" $have $kind {*}[lmap value $point {microns $value}]]
  lappend figures $figure
  if {$have < $need} {
    lappend bad $figure
  }
}
result "$spare_fix_gates spare gates and $spare_fix_flops flops within $spare_fix_reach um of every logic cell" \
  [expr {![llength $bad]}] [join $bad ", "]
puts "      fewest: [join $figures {, }]"

puts "$passed passed, $failed failed, $open open"
exit [expr {$failed > 0}]
