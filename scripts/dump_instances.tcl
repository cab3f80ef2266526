read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set out [open $::env(INSTANCE_LIST) w]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDefUnits]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $out "[$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
