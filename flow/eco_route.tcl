# Routing of an ECO's changed nets. By default every net stays regular with its wires and guides (route_in_place),
# so the router judges the changed nets against every neighbour; with ECO_ROUTE=held every net that the change left
# alone is held as special wiring while the router runs, and gets its own wire and guides back after (route_alone).
# The router does not judge corner spacing and end-of-line rules against special wiring, so held routing left about
# one marker of sign-off's routing check for every two nets routed (runs/eco-4.rst); routing in place left none
# (runs/eco-5.rst). flow/eco_check.tcl counts the checker's markers in a session of its own: in the router's session
# the checker missed every marker against a held net.
proc route_changed_nets {block nets moved drc_report routed_list} {
  if {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "held"} {
    set routed [route_alone $block $nets $moved $drc_report]
  } else {
    set routed [route_in_place $block $nets $drc_report]
  }
  set channel [open $routed_list a]
  foreach name [dict keys $routed] {
    puts $channel $name
  }
  close $channel
  return [dict size $routed]
}

proc read_names {path} {
  set channel [open $path]
  set names [regexp -all -inline {\S+} [read $channel]]
  close $channel
  return $names
}

# Held wires on M1 and M2 over a moved cell can leave its pins no access but through them, so those nets are routed
# again too. Boxes of the moved cells are kept in 10 um bins. Returns the nets routed.
proc route_alone {block nets moved drc_report} {
  set bin [expr {10 * [$block getDbUnitsPerMicron]}]
  array set bins {}
  foreach inst $moved {
    set box [$inst getBBox]
    set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign $cell x1 y1 x2 y2
    for {set x [expr {$x1 / $bin}]} {$x <= $x2 / $bin} {incr x} {
      for {set y [expr {$y1 / $bin}]} {$y <= $y2 / $bin} {incr y} {
        lappend bins($x,$y) $cell
      }
    }
  }

  set held {}
  set released 0
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $nets [$net getName]]} {
      continue
    }
    set boxes {}
    set over 0
    $path_itr begin $wire
    while {!$over && [$path_itr getNextPath $path]} {
      while {[$path_itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set point [$path_shape cget -point]
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layer [$via getBottomLayer]
          lappend boxes [list $via [$point getX] [$point getY]]
        } else {
          set layer [$shape getTechLayer]
          lappend boxes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        if {[$layer getName] in {M1 M2} &&
            [over_moved bins $bin [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
          set over 1
          break
        }
      }
    }
    if {$over} {
      odb::dbWire_destroy $wire
      dict set nets [$net getName] $net
      incr released
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach box $boxes {
      odb::dbSBox_create $swire {*}$box NONE
    }
    $wire detach
    $net setSpecial
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]
    }
    $net clearGuides
    lappend held $net $wire $swire $guides
  }
  set routed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getGuides]] > 0} {
      incr routed
    }
  }
  if {[llength $moved] > 0} {
    puts "eco: $released nets over moved cells routed again"
  }
  puts "eco: [expr {[llength $held] / 4}] nets held, $routed left to the router"

  # The router stops with signal 11 in dbITerm::setAccessPoint as it writes its result when the pin access points of
  # the first routing are still stored.
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
  file delete -force $drc_report
  detailed_route -output_drc $drc_report -verbose 1

  set rect [odb::new_Rect 0 0 0 0]
  foreach {net wire swire guides} $held {
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
    foreach {layer via_layer x1 y1 x2 y2 congested jumper term} $guides {
      $rect init $x1 $y1 $x2 $y2
      set guide [odb::dbGuide_create $net $layer $via_layer $rect $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $term
    }
  }
  return $nets
}

proc over_moved {bins_name bin x1 y1 x2 y2} {
  upvar 1 $bins_name bins
  for {set x [expr {$x1 / $bin}]} {$x <= $x2 / $bin} {incr x} {
    for {set y [expr {$y1 / $bin}]} {$y <= $y2 / $bin} {incr y} {
      if {[info exists bins($x,$y)]} {
        foreach cell $bins($x,$y) {
          lassign $cell cx1 cy1 cx2 cy2
          if {$x1 < $cx2 && $x2 > $cx1 && $y1 < $cy2 && $y2 > $cy1} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

# Every net stays regular with its wires and guides, so the router judges the changed nets against their neighbours'
# corners and line ends, and may move a neighbour to clear a marker. Its first pass still works over every worker of
# the die (runs/eco-2.rst), starting from the routed wires; the passes after it work only where markers are. Detailed
# routing gets the threads of the route stage. Returns the nets whose wires the change destroyed.
proc route_in_place {block nets drc_report} {
  set routed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getGuides]] > 0} {
      incr routed
    }
  }
  puts "eco: [dict size $nets] nets without wires, $routed regular nets with guides, none held"
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
  file delete -force $drc_report
  set_thread_count 12
  detailed_route -output_drc $drc_report -verbose 1
  set_thread_count $::threads
  return $nets
}
