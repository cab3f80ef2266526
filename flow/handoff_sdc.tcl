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

# Every corner that sign-off times is loaded, and the reference register is chosen below against each of them.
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

# Sign-off reads the SDC one corner a session, and at_mean_arrival then takes the register whose clock arrival,
# midway between early and late, is nearest the mean at that corner: another register at each corner. A budget counts
# from the late arrival for setup and from the early one for hold, and registers with the same midpoint differ in
# their spread: the 20 registers nearest the mean of release 1.1's base lie within 0.014 ps of it, and their early and
# late arrivals over 2.2 ps. Which of them a session takes rests on hundredths of a ps, and came out differently in a
# session on the database and in OpenSTA on the hand-off netlist and SPEF, as the top reads them. The choice is
# therefore taken from that reading: for each corner, an OpenSTA session of scripts/sdc_timing.tcl reads the block's
# constraints as make handoff-check does and writes the register that it takes and every register's early and late
# arrival. The hand-off SDC names the register whose arrivals lie nearest, at worst, to those of the taken register at
# each corner.
set taken {}
set arrivals {}
foreach corner {SS TT FF} {
  set dump $out/logs/reference_${mode}_[string tolower $corner].txt
  file delete -force $dump
  exec env CORNER=$corner SDC_FILE=constraints/mmu_$mode.sdc SDC_HELPER=1 TIMING_OUT=$dump.tsv REFERENCE_OUT=$dump \
    HANDOFF_DIR=$out sta -no_init -threads $threads -exit scripts/sdc_timing.tcl > $dump.log 2>@ stderr
  if {![file exists $dump]} {
    error "handoff: $mode: the reference session at $corner wrote no $dump (see $dump.log)"
  }
  set channel [open $dump]
  foreach line [split [string trim [read $channel]] \n] {
    switch [lindex $line 0] {
      chosen { if {[lindex $line 1] eq $clock} { dict set taken $corner [lindex $line 2] } }
      arrival {
        lassign $line - key_clock register early late
        if {$key_clock eq $clock} { dict set arrivals $register $corner [list $early $late] }
      }
      default { error "handoff: $mode: unparsed line in $dump: $line" }
    }
  }
  close $channel
  if {![dict exists $taken $corner]} {
    error "handoff: $mode: at_mean_arrival chose no register for $clock at $corner"
  }
  if {![dict exists $arrivals [dict get $taken $corner]]} {
    error "handoff: $mode: $dump gives no arrival of the register taken at $corner"
  }
  puts "handoff: $mode: at $corner the block's constraints take [dict get $taken $corner]"
}
proc worst_off {register corners} {
  global arrivals taken
  set off 0
  foreach corner $corners {
    foreach mine [dict get $arrivals $register $corner] theirs [dict get $arrivals [dict get $taken $corner] $corner] {
      set off [expr {max($off, abs($mine - $theirs))}]
    }
  }
  return $off
}
set ranked {}
dict for {register corners} $arrivals {
  if {[dict size $corners] == 3} { lappend ranked [list [worst_off $register {SS TT FF}] $register] }
}
set reference [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
set offsets [lmap corner {SS TT FF} {format "%s %.2f ps" $corner [expr {[worst_off $reference $corner] * 1e12}]}]
set note "port budgets against the clock at $reference, whose early and late clock arrivals lie nearest those of\
  the register that the block's constraints take at each corner (at worst [join $offsets {, }] from theirs)"
puts "handoff: $mode: $note"

exec python3 scripts/plain_sdc.py constraints/mmu_$mode.sdc $out/mmu_$mode.sdc --clock $clock --reference $reference \
  --note $note --held-open $held_file

# The SDC as it would be without the don't care, with the pin chosen among the registers that OpenSTA then clocks.
# The check must fail it.
if {[llength $held]} {
  exec python3 scripts/plain_sdc.py constraints/mmu_$mode.sdc $out/logs/mmu_${mode}_gates_held.sdc --clock $clock \
    --reference [string range $first [string length $clock,] end]
}
