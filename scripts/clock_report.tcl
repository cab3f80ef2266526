source flow/config.tcl
suppress_message STA 1212
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/5_route.odb"}]
if {![file exists $database]} {
  puts "FAIL  no database $database"
  exit 1
}

# one corner a session, as sign-off times them
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_db $database

# a built tree: the clk port drives the trunk's first buffer alone
set root_pins [llength [[[[ord::get_db_block] findBTerm clk] getNet] getITerms]]
if {$root_pins != 1} {
  puts "FAIL  $corner: clk drives $root_pins pins, so the database has no clock tree"
  puts "0 passed, 1 failed"
  exit 1
}
set ::clock_tree_built 1
read_sdc constraints/mmu_func.sdc
source $platform_dir/setRC.tcl
if {[string match *route* $database] || [string match *eco* $database] || [string match *final* $database]} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [file join [file dirname $database] clock_report_[string tolower $corner].spef]
  write_spef $spef
  read_spef $spef
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# latency of the rising edge at every register and macro clock pin, early and late averaged
set latencies {}
foreach pin [all_registers -clock_pins] {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late ne "" && $early ne ""} {
    lappend latencies [expr {($late + $early) / 2}]
  }
}
if {![llength $latencies]} {
  puts "FAIL  $corner: no clock pin has an arrival"
  puts "0 passed, 1 failed"
  exit 1
}
set insertion [tcl::mathfunc::max {*}$latencies]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$latencies]}]
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
puts [format "%s: %d clock pins, insertion %.1f ps (mean %.1f), skew %.1f ps" $corner [llength $latencies] \
  $insertion $mean $skew]

# the limits hold at the slow corner; the fast one is printed for hold
set passed 0
set failed 0
if {$corner eq "SS"} {
  foreach {name value limit aim} [list insertion $insertion $insertion_limit_ps $insertion_aim_ps \
      skew $skew $skew_limit_ps $skew_aim_ps] {
    if {$value <= $limit} {
      incr passed
      puts [format "ok    %s %.1f ps, limit %s, aim %s" $name $value $limit $aim]
    } else {
      incr failed
      puts [format "FAIL  %s %.1f ps, over %s" $name $value $limit]
    }
  }
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
