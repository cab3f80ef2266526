source flow/config.tcl
suppress_message STA 1212

set database $::env(HANDOFF_DB)
set out $::env(HANDOFF_DIR)
if {![file exists $database]} {
  error "handoff: no database $database"
}

read_db $database
set block [ord::get_db_block]

# a placed database has no wires to extract: its placement estimate only tries the steps and is never handed off
set parasitics [expr {[info exists ::env(HANDOFF_PARASITICS)] ? $::env(HANDOFF_PARASITICS) : "extract"}]
if {$parasitics eq "placement"} {
  puts "handoff: warning: placement estimate in place of extraction"
  foreach lib [concat [corner_libs SS] $macro_libs] {
    read_liberty $lib
  }
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement -spef_file $out/mmu.spef
} else {
  # every signal net routed
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted]} {
    error "handoff: [llength $unrouted] nets have no wires, e.g. [lrange $unrouted 0 4]"
  }

  # ASAP7 ships one RC rule set, so one SPEF serves both corners
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/mmu.spef
}
