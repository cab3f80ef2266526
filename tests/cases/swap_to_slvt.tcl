source flow/config.tcl
read_db $build_dir/3_place.odb

set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin]} {
    set master [$db findMaster $twin]
    if {$master ne "NULL"} {
      # spare cells are do-not-touch, which bars a swap
      $inst setDoNotTouch 0
      $inst swapMaster $master
      incr swapped
    }
  }
}
puts "swap_to_slvt: $swapped cells swapped"
write_db $build_dir/broken/slvt.odb
