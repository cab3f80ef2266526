# spare cell groups
# Sourced by flow/place.tcl after global placement, before the chains are stitched, so that the spare flops join the
# chains by location like every other flop. The legalizer that follows moves them onto the sites.

# free area of the macro row: the gaps between the macros and at both ends
set halo_dbu [expr {round($macro_halo * $dbu)}]
set core [$block getCoreArea]
set macro_spans {}
set row_low {}
set row_high {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_spans [list [$box xMin] [$box xMax]]
    set row_low [expr {$row_low eq "" ? [$box yMin] : min($row_low, [$box yMin])}]
    set row_high [expr {$row_high eq "" ? [$box yMax] : max($row_high, [$box yMax])}]
  }
}
set gaps {}
set west [$core xMin]
foreach span [lsort -integer -index 0 $macro_spans] {
  lassign $span low high
  if {$low - $west > 2 * $halo_dbu} {
    lappend gaps [list [expr {$west == [$core xMin] ? $west : $west + $halo_dbu}] [expr {$low - $halo_dbu}]]
  }
  set west [expr {max($west, $high)}]
}
if {[$core xMax] - $west > $halo_dbu} {
  lappend gaps [list [expr {$west + $halo_dbu}] [$core xMax]]
}

# group centres: two rows in each band, three heights in the macro row, columns at most the pitch apart
set pitch [expr {round($spare_pitch * $dbu)}]
proc spread {low high count} {
  set points {}
  for {set i 0} {$i < $count} {incr i} {
    lappend points [expr {round($low + ($i + 0.5) * ($high - $low) / double($count))}]
  }
  return $points
}
set columns [spread [$core xMin] [$core xMax] [expr {int(ceil(([$core xMax] - [$core xMin]) / double($pitch)))}]]
set centres {}
foreach band [list [list [$core yMin] [expr {$row_low - $halo_dbu}]] [list [expr {$row_high + $halo_dbu}] [$core yMax]]] {
  foreach y [spread {*}$band 2] {
    foreach x $columns {
      lappend centres [list $x $y]
    }
  }
}
foreach gap $gaps {
  lassign $gap low high
  foreach y [spread $row_low $row_high 3] {
    foreach x [spread $low $high [expr {int(ceil(($high - $low) / double($pitch)))}]] {
      lappend centres [list $x $y]
    }
  }
}

# nearest scan-enable net, from the flops that floorplan connected
set enable_pins {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend enable_pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [[$inst findITerm SE] getNet]]
  }
}
proc nearest_enable {x y} {
  set best {}
  foreach pin $::enable_pins {
    lassign $pin px py net
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set found $net
    }
  }
  return $found
}

# global_connect skips do-not-touch cells, so their supply pins are joined here
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    dict set supplies [$net getSigType] $net
  }
}

# cells of a group in lines about a third of its width long, centred on its point
set db [ord::get_db]
set clock_net [[$block findBTerm clk] getNet]
set tie_master [$db findMaster $spare_tie]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set members {}
set group_width 0
foreach {kind count} $spare_kinds {
  set master [$db findMaster $kind$spare_suffix]
  if {$master eq "NULL"} {
    error "spares: no master $kind$spare_suffix"
  }
  for {set i 0} {$i < $count} {incr i} {
    lappend members [list [string tolower $kind]_$i $master]
    incr group_width [$master getWidth]
  }
}
set line_width [expr {$group_width / 3 + 1}]

set group 0
foreach centre $centres {
  lassign $centre cx cy
  set prefix [format "%s_%02d" $spare_prefix $group]
  set tie [odb::dbInst_create $block $tie_master "${prefix}_tie"]
  # A cell and a net of one name made read_spef take the net's nodes (spare_73_tie:61) for pins of the cell.
  set tie_net [odb::dbNet_create $block "${prefix}_low"]
  [$tie findITerm L] connect $tie_net
  foreach iterm [$tie getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      $iterm connect [dict get $supplies [$iterm getSigType]]
    }
  }
  $tie setLocation [expr {$cx - [$tie_master getWidth] / 2}] [expr {$cy - 2 * $row_height}]
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1
  set enable_net [nearest_enable $cx $cy]

  set x [expr {$cx - $line_width / 2}]
  set y [expr {$cy - $row_height}]
  foreach member $members {
    lassign $member name master
    if {$x + [$master getWidth] > $cx + $line_width / 2} {
      set x [expr {$cx - $line_width / 2}]
      incr y $row_height
    }
    set inst [odb::dbInst_create $block $master "${prefix}_$name"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [$master getWidth]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        $iterm connect [dict get $supplies [$iterm getSigType]]
        continue
      }
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      switch [[$iterm getMTerm] getName] {
        CLK { $iterm connect $clock_net }
        SE { $iterm connect $enable_net }
        SI {}
        default { $iterm connect $tie_net }
      }
    }
    # the clock tree and hold repair must still reach a flop's clock and scan pins
    if {![string match SDFH* [$master getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  incr group
}
puts "spares: $group groups of [llength $members] cells and a tie cell, [expr {$group * ([llength $members] + 1)}] cells"
if {$group != $spare_group_count} {
  error "spares: the grid gives $group groups, not $spare_group_count"
}
