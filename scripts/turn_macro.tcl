source flow/config.tcl
read_db $build_dir/3_place.odb

# turn the first mirrored way macro back, so its pins face away from its channel
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "MY"} {
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts "turned [$inst getName] to R0"
    break
  }
}

file mkdir $build_dir/broken
write_db $build_dir/broken/3_place.odb
