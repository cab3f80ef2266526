source flow/config.tcl
source flow/timing.tcl
suppress_message STA 1212

set database $::env(HANDOFF_DB)
set out $::env(HANDOFF_DIR)
set mode $::env(MODE)
set clock [dict get {func clk shift scan_clk} $mode]
foreach input [list $database $out/mmu.spef] {
  if {![file exists $input]} {
    error "handoff: no $input"
  }
}

# Every corner that sign-off times is loaded, so that at_mean_arrival takes the register nearest the mean at all
# three. Sign-off reads the SDC one corner a session and takes the nearest register of that corner.
set corners {ss tt ff}
read_corners $corners
read_db $database
foreach corner $corners {
  read_spef -corner $corner $out/mmu.spef
}
set ::clock_tree_built 1
read_sdc constraints/mmu_$mode.sdc

set chosen [array names ::clock_arrival::chosen $clock,*]
if {[llength $chosen] != 1} {
  error "handoff: at_mean_arrival chose [llength $chosen] reference pins for $clock"
}
set reference [string range [lindex $chosen 0] [string length $clock,] end]
set pin $::clock_arrival::chosen([lindex $chosen 0])

# the pin's clock arrival against the mean at each corner
lassign [::clock_arrival::measure $clock] name pins means
set arrivals [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
set offsets {}
foreach corner $corners {
  lappend offsets [format "%s %+.2f ps" $corner [expr {([dict get $arrivals $corner] - [dict get $means $corner]) * 1e12}]]
}
set note "port budgets against the clock at $reference, the register nearest the mean clock arrival at SS, TT and\
  FF ([join $offsets {, }] from the mean)"
puts "handoff: $mode: $note"

exec python3 scripts/plain_sdc.py constraints/mmu_$mode.sdc $out/mmu_$mode.sdc --clock $clock --reference $reference \
  --note $note
