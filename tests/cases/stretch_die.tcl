source flow/config.tcl
read_db $build_dir/3_place.odb

# a die of 1.92:1 around the same core, as the floorplan gave before it sized the die for 2:1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [$die dx]
set height [expr {int(round($width / 1.92 / 54.0)) * 54}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $height}]]
puts "stretch_die: die [expr {$width / double($dbu)}] x [expr {$height / double($dbu)}] um"

file mkdir $build_dir/broken
write_db $build_dir/broken/stretched.odb
