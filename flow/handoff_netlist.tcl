source flow/config.tcl

set database $::env(HANDOFF_DB)
set out $::env(HANDOFF_DIR)
if {![file exists $database]} {
  error "handoff: no database $database"
}

read_db $database

# fill, tap and decap cells have supply pins only
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
puts "handoff: [llength $physical] masters left out of mmu.v"

write_verilog -remove_cells $physical $out/mmu.v
write_verilog -include_pwr_gnd $out/mmu_lvs.v
