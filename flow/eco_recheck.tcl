source flow/config.tcl
source flow/eco_route.tcl

# the nets at the checker's markers, if any
set db $::env(ECO_DB)
set reports $::env(ECO_REPORTS)
set names [read_names $reports/eco_marked.txt]
if {[llength $names] == 0} {
  puts "eco: no net at a marker"
  exit 0
}
read_db $db
set block [ord::get_db_block]
set nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name in $db"
  }
  dict set nets $name $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $nets] nets at markers routed again"

route_changed_nets $block $nets {} $reports/eco_recheck_drc.rpt $reports/eco_routed.txt
write_db $db.part
file rename -force $db.part $db

# the list is spent until the checker writes it again
close [open $reports/eco_marked.txt w]
