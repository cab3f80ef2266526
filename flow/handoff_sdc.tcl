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

# Clock gates held open
# OpenSTA disables a cell's unconditional arc while a conditional arc between the same pins evaluates to 1. On a
# clock gate whose SE or ENA is held at 1, that conditional arc (ENA + !ENA*SE) passes only the falling edge, so no
# rising edge reaches the registers behind the gate. The hand-off SDC holds those pins as don't care, and the reference
# pin is chosen again with every register clocked, as the block's sign-off clocks them.
proc held_open {clock} {
  set pins {}
  set waiting [[lindex [get_clocks $clock] 0] sources]
  set seen {}
  for {set at 0} {$at < [llength $waiting]} {incr at} {
    set stopped {}
    set passed {}
    foreach vertex [[lindex $waiting $at] vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        set to [[$edge to] pin]
        if {[$edge role] eq "combinational"} {
          if {[$edge cond] eq "" && [$edge is_disabled_constant]} {
            dict set stopped $to [$edge disabled_constant_pins]
          } elseif {[$edge cond] ne "" && ![$edge is_disabled_constant]} {
            dict set passed $to 1
          }
        } elseif {[$edge role] ne "wire"} {
          continue
        }
        if {[sta::is_clock $to] && ![dict exists $seen $to]} {
          dict set seen $to 1
          lappend waiting $to
        }
      }
      $edges finish
    }
    dict for {to constants} $stopped {
      if {![dict exists $passed $to]} continue
      foreach pin $constants {
        if {[sta::pin_sim_logic_value $pin] eq "1"} { dict set pins [get_full_name $pin] 1 }
      }
    }
  }
  return [lsort -dictionary [dict keys $pins]]
}

set held [held_open $clock]
set held_file $out/logs/held_open_$mode.txt
file mkdir [file dirname $held_file]
set channel [open $held_file w]
puts $channel [join $held \n]
close $channel
set first [lindex [array names ::clock_arrival::chosen $clock,*] 0]
if {[llength $held]} {
  set_logic_dc [get_pins $held]
  array unset ::clock_arrival::chosen
  at_mean_arrival $clock
}

# every register must see its active clock edge
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge ne "" && ![dict size [::clock_arrival::edges $vertex $edge max]]} { lappend unclocked [get_full_name $pin] }
}
puts "handoff: $mode: [llength $held] clock gate pins held at 1 written as don't care,\
  [llength $unclocked] registers without their clock edge"
if {[llength $unclocked]} {
  error "handoff: $mode: no clock edge at [lrange $unclocked 0 4]"
}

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
  --note $note --held-open $held_file

# The SDC as it would be without the don't care, with the pin chosen among the registers that OpenSTA then clocks.
# The check must fail it.
if {[llength $held]} {
  exec python3 scripts/plain_sdc.py constraints/mmu_$mode.sdc $out/logs/mmu_${mode}_gates_held.sdc --clock $clock \
    --reference [string range $first [string length $clock,] end]
}
