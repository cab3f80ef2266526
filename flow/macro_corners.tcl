# The router let an M4 line end stop 0.048 um above a walk-cache macro's pin corner (route-5 to route-7), where the
# macro's obstruction counts as wide metal and needs 0.072 um. Two M4 tracks are blocked at each pin corner.
proc block_macro_pin_corners {block} {
  set dbu [$block getDbUnitsPerMicron]
  set m4 [[$block getTech] findLayer M4]
  set reach [expr {int(1.0 * $dbu)}]
  set out [expr {int(0.2 * $dbu)}]
  set tracks [expr {int(0.096 * $dbu)}]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
      set x1 [expr {[$box xMax] - $reach}]
      set x2 [expr {[$box xMax] + $out}]
    } else {
      set x1 [expr {[$box xMin] - $out}]
      set x2 [expr {[$box xMin] + $reach}]
    }
    odb::dbObstruction_create $block $m4 $x1 [$box yMax] $x2 [expr {[$box yMax] + $tracks}]
    odb::dbObstruction_create $block $m4 $x1 [expr {[$box yMin] - $tracks}] $x2 [$box yMin]
    incr count 2
  }
  return $count
}
