source flow/config.tcl
read_db $build_dir/3_place.odb
set block [ord::get_db_block]

# the spare group nearest the middle of the core's north edge, where no channel group stands in for it
set core [$block getCoreArea]
set cx [expr {([$core xMin] + [$core xMax]) / 2}]
set cy [$core yMax]
set nearest ""
foreach inst [$block getInsts] {
  if {[regexp "^${spare_prefix}_(\[0-9\]+)_tie\$" [$inst getName] -> group]} {
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - $cx) + abs([$box yMin] - $cy)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set chosen $group
    }
  }
}

# every cell of that group and its tie net
set tie_net [[[$block findInst "${spare_prefix}_${chosen}_tie"] findITerm L] getNet]
$tie_net setDoNotTouch 0
set removed 0
foreach inst [$block getInsts] {
  if {[string match "${spare_prefix}_${chosen}_*" [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
odb::dbNet_destroy $tie_net
puts "remove_spare_group: group $chosen, $removed cells removed"

file mkdir $build_dir/broken
write_db $build_dir/broken/spares.odb
