read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set out [open $::env(INSTANCE_LIST) w]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDefUnits]"

# one line a cell: name, master, box and the ids of its signal nets
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets [$net getId]
    }
  }
  puts $out "[$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]\
    [join [concat $nets -] ,]"
}
close $out
