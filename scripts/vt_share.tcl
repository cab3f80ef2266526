source flow/config.tcl
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/3_place.odb"}]
if {![file exists $database]} {
  puts "FAIL  no database $database"
  exit 1
}
read_db $database

set counts {L 0 SL 0 R 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match {FILLER*} [$master getName]]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> tag]} {
    puts "FAIL  [$inst getName] is no kit cell ([$master getName])"
    exit 1
  }
  dict incr counts $tag
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {$total ? [dict get $counts SL] / double($total) : 1.0}]
puts [format "cells %d: LVT %d, SLVT %d, RVT %d" $total [dict get $counts L] [dict get $counts SL] [dict get $counts R]]
puts [format "SLVT share %.1f%% (limit %.0f%%, aim %.0f%%)" [expr {100 * $share}] [expr {100 * $slvt_limit}] \
  [expr {100 * $slvt_aim}]]
if {$share > $slvt_limit} {
  puts "0 passed, 1 failed"
  exit 1
}
puts "1 passed, 0 failed"
