source flow/config.tcl
set_thread_count $threads

read_db $build_dir/1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# channels between facing way macros
set channels {}
foreach west [$block getInsts] {
  if {[[$west getMaster] getName] ne "fakeram_256x128" || [$west getOrient] ne "MY"} {
    continue
  }
  set west_box [$west getBBox]
  foreach east [$block getInsts] {
    if {[[$east getMaster] getName] ne "fakeram_256x128" || [$east getOrient] ne "R0"} {
      continue
    }
    set east_box [$east getBBox]
    set gap [expr {([$east_box xMin] - [$west_box xMax]) / double($dbu)}]
    if {[$east_box yMin] == [$west_box yMin] && $gap > 0 && $gap <= 8.0} {
      lappend channels [expr {([$west_box xMax] + [$east_box xMin]) / 2.0 / $dbu}]
    }
  }
}
set channels [lsort -real $channels]
if {[llength $channels] != 8} {
  error "pdn: found [llength $channels] macro channels, expected 8"
}
set pair_pitch [expr {([lindex $channels end] - [lindex $channels 0]) / 7.0}]
puts "pdn: channels at $channels"

# rails, M9 straps over the macro bodies and in each channel
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
set strap_pitch [expr {$pair_pitch / 2}]
set first [expr {[lindex $channels 0] - $strap_pitch / 2 - $strap_width - $strap_spacing / 2}]
set offset [expr {fmod($first - $core_x0 + 10 * $strap_pitch, $strap_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $offset
foreach center $channels {
  set offset [expr {$center - $channel_strap_width - $channel_strap_width / 2 - $core_x0}]
  add_pdn_stripe -grid core -layer M9 -width $channel_strap_width -spacing $channel_strap_width \
    -pitch $strap_pitch -offset $offset -number_of_straps 1
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $m8_m9_cut_pitch -max_columns $rail_stack_cuts

# M8 straps in a grid of their own: beside the rails pdngen takes them for the rails' next level
define_pdn_grid -name upper -voltage_domains CORE
# Each M8 strap is centred on a rail of its own net and is narrow enough to clear the stacks of the other net's rails
# on either side, which pass through M8 to the M9 straps. VSS rails lie on even multiples of the row height,
# and an offset places a strap's centre.
set row_height [expr {$rail_pitch / 2}]
set vss_offset [expr {$rail_pitch * round($m8_offset / $rail_pitch)}]
set vdd_offset [expr {$vss_offset + $row_height * $m8_pair_rows}]
add_pdn_stripe -grid upper -layer M8 -width $m8_width -pitch $m8_pitch -offset $vss_offset -nets VSS
add_pdn_stripe -grid upper -layer M8 -width $m8_width -pitch $m8_pitch -offset $vdd_offset -nets VDD

# feed straps on M9, two pairs in each gap between rail strap pairs that holds no channel straps, joined to M8 only so
# that they add no stack through M3 to M7
# pdngen can drop a strap near a strap of another add_pdn_stripe without a message (seen at 1.6 to 1.96 um), so both
# pairs of a gap come from one add_pdn_stripe, over 2.2 um from the rail straps, and the feed straps are counted after
# it.
set core_x1 [expr {[$core xMax] / double($dbu)}]
set half_pair [expr {$feed_strap_width + $feed_strap_spacing / 2}]
set pair_center [expr {$first + ($strap_width + $strap_spacing) / 2}]
set pair_center [expr {$pair_center - $strap_pitch * ceil(($pair_center - $core_x0) / $strap_pitch)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $macro_masters [[$inst getMaster] getName]] >= 0} {
    lappend macro_boxes [list [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] xMax] / double($dbu)}]]
  }
}
set gaps {}
set middle [expr {$pair_center + $strap_pitch / 2}]
for {} {$middle < $core_x1} {set middle [expr {$middle + $strap_pitch}]} {
  set free 1
  foreach channel $channels {
    if {abs($channel - $middle) < $strap_pitch / 2} {
      set free 0
    }
  }
  # A strap that covers only the ends of a macro's bars would get stacks beside the macro's pins: such a pair is left
  # out.
  set centers {}
  foreach side {-1 1} {
    set center [expr {$middle + $side * $feed_pair_offset}]
    if {!$free || $center - $half_pair < $core_x0 || $center + $half_pair > $core_x1} {
      continue
    }
    set partial 0
    foreach x0 [list [expr {$center - $half_pair}] [expr {$center + $feed_strap_spacing / 2}]] {
      foreach box $macro_boxes {
        lassign $box left right
        foreach edge [list $left $right] {
          if {$x0 < $edge && $x0 + $feed_strap_width > $edge} {
            set partial 1
          }
        }
      }
    }
    if {$partial} {
      puts "pdn: feed pair at [format %.3f $center] um left out, a strap would cover part of a macro"
    } else {
      lappend centers $center
    }
  }
  if {[llength $centers] > 0} {
    lappend gaps $centers
  }
}

# macro edges that carry signal pins
set pin_edges {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $macro_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    foreach edge [list [$box xMin] [$box xMax]] {
      if {abs([$pin xMin] - $edge) < $dbu || abs([$pin xMax] - $edge) < $dbu} {
        lappend pin_edges [expr {$edge / double($dbu)}]
      }
    }
  }
}
set pin_edges [lsort -unique -real $pin_edges]
puts "pdn: macro pins at x = $pin_edges um"

# Rails that end at the core's edge or at an end of the macro row are fed from one side only, over up to a strap
# pitch. The feed straps of a gap within a strap pitch of such an end are joined to the rails as well.
set row_x0 [tcl::mathfunc::min {*}[lmap box $macro_boxes {lindex $box 0}]]
set row_x1 [tcl::mathfunc::max {*}[lmap box $macro_boxes {lindex $box 1}]]
set feed_centers {}
set joined {}
foreach centers $gaps {
  set middle [expr {([lindex $centers 0] + [lindex $centers end]) / 2}]
  set grid upper
  foreach end [list $core_x0 $core_x1 $row_x0 $row_x1] {
    if {abs($end - $middle) < $strap_pitch} {
      set grid core
    }
  }
  # Stacks to the rails beside a macro's pins wall them in, so a pair within 8 um of a pin edge stays on M8.
  set low [expr {[lindex $centers 0] - $half_pair}]
  set high [expr {[lindex $centers end] + $half_pair}]
  foreach edge $pin_edges {
    if {$edge > $low - 8.0 && $edge < $high + 8.0} {
      set grid upper
    }
  }
  if {$grid eq "core"} {
    lappend joined {*}[lmap center $centers {format %.3f $center}]
  }
  add_pdn_stripe -grid $grid -layer M9 -width $feed_strap_width -spacing $feed_strap_spacing \
    -pitch [expr {2 * $feed_pair_offset}] -number_of_straps [llength $centers] \
    -offset [expr {[lindex $centers 0] - $half_pair + $feed_strap_width / 2 - $core_x0}]
  lappend feed_centers {*}$centers
}
puts "pdn: feed pairs at $joined um joined to the rails"
add_pdn_connect -grid upper -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# macro supply bars on M4, reached by stacks where the M9 straps cross them
# A parallel M8 strap would join them by stacks as wide as the macro, which close M5 and M7 to routes across.
define_pdn_grid -name macros -macro -cells $macro_masters -halo {0 0 0 0} -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch $m8_m9_cut_pitch -max_columns $macro_stack_cuts

# M8 straps across each macro, each centred on a bar of its own net
# Both masters have the same bars, VSS at the lower edge. A strap clears the stacks of the other net's bars on either
# side, and VDD and VSS straps alternate 1.5 bar pitches apart.
set centres {}
foreach mpin [[[[ord::get_db] findMaster [lindex $macro_masters 0]] findMTerm VDD] getMPins] {
  foreach box [$mpin getGeometry] {
    lappend centres [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
}
set vdd_bar [lindex [lsort -real $centres] 0]
set vss_bar [expr {$vdd_bar + 1.5 * $macro_bar_pitch}]
add_pdn_stripe -grid macros -layer M8 -width $macro_m8_width -pitch $macro_m8_pitch -offset $vdd_bar -nets VDD
add_pdn_stripe -grid macros -layer M8 -width $macro_m8_width -pitch $macro_m8_pitch -offset $vss_bar -nets VSS
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

pdngen

set tech [[ord::get_db] getTech]
set m8 [$tech findLayer M8]

# M8 corners of a via's own shapes, placed
proc via_m8_box {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    return {}
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach pad [$via getBoxes] {
    if {[[$pad getTechLayer] getName] eq "M8"} {
      return [list [expr {$x + [$pad xMin]}] [expr {$y + [$pad yMin]}] [expr {$x + [$pad xMax]}] \
        [expr {$y + [$pad yMax]}]]
    }
  }
  return {}
}

# The M8 straps of the top and bottom rails lie half outside the core. pdngen drops the straps but keeps their via
# arrays to M9, which then overlap the rails' own stacks (V8 spacing and width, M8 length at route-8's sign-off).
# An array whose M8 is wider than a stack's and lies on no M8 wire of its net is removed.
set orphans 0
foreach net {VDD VSS} {
  set wires {}
  set arrays {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m8} {
        lappend wires $box
      } elseif {[$box isVia] && [$box getBlockVia] ne "NULL" && [string match via8_9_* [[$box getBlockVia] getName]]} {
        lappend arrays $box
      }
    }
  }
  foreach array $arrays {
    set pad [via_m8_box $array]
    lassign $pad x0 y0 x1 y1
    if {$y1 - $y0 < round(0.1 * $dbu)} {
      continue
    }
    set covered 0
    foreach wire $wires {
      if {[$wire xMin] <= $x0 && [$wire xMax] >= $x1 && [$wire yMin] <= $y0 && [$wire yMax] >= $y1} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      odb::dbSBox_destroy $array
      incr orphans
    }
  }
}
puts "pdn: $orphans M8 to M9 via arrays of clipped straps removed"

# A macro's M8 straps, which pdngen ends at the outermost M9 straps of their net over the macro, run on to a strap of
# their net whose near edge stands just beyond the macro, where nothing of the other net lies on M8 between them. At
# the walk cache this reaches the VDD feed strap beside its east edge, which two VDD pads feed directly.
set reach [expr {round($macro_m8_reach * $dbu)}]
set bloat [expr {round(0.04 * $dbu)}]
set extended 0
foreach net {VDD VSS} other {VSS VDD} {
  set m9_straps {}
  set strips {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend m9_straps $box
      } elseif {![$box isVia] && [$box getTechLayer] eq $m8 && [$box getDY] == round($macro_m8_width * $dbu)} {
        lappend strips $box
      }
    }
  }
  # A strap array of the same net beside a macro strap's new array gave two overlapping arrays on route-8 (V8 spacing
  # and width at the walk cache), and a wire of the same net that overlaps the run on by less than the M8 length rule
  # leaves a step too short. Such a macro strap is not run on. The rails' stacks have smaller arrays, which the
  # stacks' step below merges into the strap.
  set own_arrays {}
  set own_wires {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m8 && [lsearch -exact $strips $box] < 0} {
        lappend own_wires [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {[$box isVia] && [set pad [via_m8_box $box]] ne "" &&
          [lindex $pad 3] - [lindex $pad 1] >= round(0.1 * $dbu)} {
        lappend own_arrays $pad
      }
    }
  }
  set array_gap [expr {round(0.06 * $dbu)}]
  set m8_step [expr {round(0.04 * $dbu)}]
  set blocking {}
  set via_on_m8 {}
  foreach swire [[$block findNet $other] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[$box getTechLayer] eq $m8} {
          lappend blocking $box
        }
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      set name [$via getName]
      if {![dict exists $via_on_m8 $name]} {
        dict set via_on_m8 $name [expr {[lsearch -exact [lmap shape [$via getBoxes] {[$shape getTechLayer] getName}] M8] >= 0}]
      }
      if {[dict get $via_on_m8 $name]} {
        lappend blocking $box
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[lsearch -exact $macro_masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    set bbox [$inst getBBox]
    foreach strap $m9_straps {
      if {[$strap xMin] > [$bbox xMax] && [$strap xMin] - [$bbox xMax] <= $reach} {
        set side east
      } elseif {[$strap xMax] < [$bbox xMin] && [$bbox xMin] - [$strap xMax] <= $reach} {
        set side west
      } else {
        continue
      }
      set over_macro 0
      foreach box $macro_boxes {
        lassign $box left right
        if {[$strap xMax] > round($left * $dbu) && [$strap xMin] < round($right * $dbu)} {
          set over_macro 1
        }
      }
      if {$over_macro} {
        continue
      }
      set via {}
      foreach candidate [$block getVias] {
        if {[string match "via8_9_[expr {[$strap getDX] * 1000 / $dbu}]_[expr {round($macro_m8_width * 1000)}]_*" \
          [$candidate getName]]} {
          set via $candidate
          break
        }
      }
      foreach strip $strips {
        if {[$strip xMin] < [$bbox xMin] || [$strip xMax] > [$bbox xMax] || [$strip yMin] < [$bbox yMin] ||
          [$strip yMax] > [$bbox yMax] || [$strip yMin] < [$strap yMin] || [$strip yMax] > [$strap yMax]} {
          continue
        }
        if {$side eq "east"} {
          set x0 [$strip xMax]
          set x1 [$strap xMax]
        } else {
          set x0 [$strap xMin]
          set x1 [$strip xMin]
        }
        set clear 1
        foreach box $blocking {
          if {[$box xMax] + $bloat > $x0 && [$box xMin] - $bloat < $x1 &&
            [$box yMax] + $bloat > [$strip yMin] && [$box yMin] - $bloat < [$strip yMax]} {
            set clear 0
            break
          }
        }
        foreach box $own_arrays {
          lassign $box left bottom right top
          if {$right + $array_gap > [$strap xMin] && $left - $array_gap < [$strap xMax] &&
              $top + $array_gap > [$strip yMin] && $bottom - $array_gap < [$strip yMax]} {
            set clear 0
          }
        }
        foreach box $own_wires {
          lassign $box left bottom right top
          if {$right > $x0 && $left < $x1 && $top > [$strip yMin] && $bottom < [$strip yMax]} {
            foreach step [list [expr {abs($bottom - [$strip yMin])}] [expr {abs($top - [$strip yMax])}]] {
              if {$step > 0 && $step < $m8_step} {
                set clear 0
              }
            }
          }
        }
        if {!$clear || $via eq ""} {
          continue
        }
        odb::dbSBox_create [$strip getSWire] $m8 $x0 [$strip yMin] $x1 [$strip yMax] STRIPE
        odb::dbSBox_create [$strip getSWire] $via [expr {([$strap xMin] + [$strap xMax]) / 2}] \
          [expr {([$strip yMin] + [$strip yMax]) / 2}] STRIPE
        incr extended
      }
    }
  }
}
puts "pdn: $extended macro M8 straps run on to a strap beyond the macro"

# The stack of a rail or a macro bar under an M8 strap ends in V8 cuts that merge with the strap's own via array (V8
# width and spacing in the deck). Those stacks stop at M8, where the strap takes them to M9 through its array.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m8 [[[ord::get_db] getTech] findLayer M8]
set margin [expr {round($rail_stack_margin * $dbu)}]
set stopped 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  set straps {}
  set tops {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set via [$box getBlockVia]
      if {![$box isVia] && [$box getTechLayer] eq $m8 && [$box getDY] >= round($m8_width * $dbu)} {
        lappend straps $box
      } elseif {[$box isVia] && $via ne "NULL" && [regexp {^via8_9_.*_1_[124]_114_114$} [$via getName]]} {
        lappend tops $box
      }
    }
  }
  foreach top $tops {
    set x [expr {([$top xMin] + [$top xMax]) / 2}]
    set y [expr {([$top yMin] + [$top yMax]) / 2}]
    foreach strap $straps {
      if {$x < [$strap xMin] || $x > [$strap xMax] || $y < [$strap yMin] - $margin || $y > [$strap yMax] + $margin} {
        continue
      }
      set swire [$top getSWire]
      foreach pad [[$top getBlockVia] getBoxes] {
        if {[$pad getTechLayer] eq $m8} {
          set x0 [expr {$x + [$pad xMin]}]
          set x1 [expr {$x + [$pad xMax]}]
          set y0 [expr {$y + [$pad yMin]}]
          set y1 [expr {$y + [$pad yMax]}]
        }
      }
      odb::dbSBox_destroy $top
      if {$y0 < [$strap yMin]} {
        odb::dbSBox_create $swire $m8 $x0 $y0 $x1 [$strap yMin] STRIPE
      } elseif {$y1 > [$strap yMax]} {
        odb::dbSBox_create $swire $m8 $x0 [$strap yMax] $x1 $y1 STRIPE
      }
      incr stopped
      break
    }
  }
}
puts "pdn: $stopped rail and macro stacks end at an M8 strap"

# M8 of one net must not touch a strap of the other
set shorts 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] other [list [$block findNet VSS] [$block findNet VDD]] {
  set straps {}
  foreach swire [$other getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m8 && [$box getDY] >= round($m8_width * $dbu)} {
        lappend straps $box
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set shapes {}
      if {![$box isVia]} {
        if {[$box getTechLayer] eq $m8} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      } elseif {[set via [$box getBlockVia]] ne "NULL"} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach pad [$via getBoxes] {
          if {[$pad getTechLayer] eq $m8} {
            lappend shapes [list [expr {$x + [$pad xMin]}] [expr {$y + [$pad yMin]}] [expr {$x + [$pad xMax]}] \
              [expr {$y + [$pad yMax]}]]
          }
        }
      }
      foreach shape $shapes {
        lassign $shape x0 y0 x1 y1
        foreach strap $straps {
          if {$x1 >= [$strap xMin] && $x0 <= [$strap xMax] && $y1 >= [$strap yMin] && $y0 <= [$strap yMax]} {
            if {[incr shorts] <= 10} {
              puts "pdn: [$net getName] M8 at [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] touches a strap ([expr {[$box isVia] ? [[$box getBlockVia] getName] : {wire}}])"
            }
          }
        }
      }
    }
  }
}
if {$shorts > 0} {
  error "pdn: $shorts M8 shapes touch a strap of the other net"
}

# every feed strap must stand
set wanted [llength $feed_centers]
foreach net {VDD VSS} {
  set found 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" && [$box getDX] == round($feed_strap_width * $dbu)} {
        incr found
      }
    }
  }
  if {$found != $wanted} {
    error "pdn: $found $net feed straps on M9, expected $wanted"
  }
}
puts "pdn: $wanted feed straps on M9 for each net"

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build_dir/2_pdn.odb
