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
set ::clock_tree_built 1
read_sdc constraints/mmu_func.sdc
source $platform_dir/setRC.tcl
if {[string match *route* $database] || [string match *final* $database]} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# latency of the rising edge at every register and macro clock pin, early and late averaged
set passed 0
set failed 0
foreach corner [list $corner] {
  set latencies {}
  foreach pin [all_registers -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
      continue
    }
    lappend latencies [expr {($late + $early) / 2}]
  }
  if {![llength $latencies]} {
    puts "FAIL  $corner: no clock pin has an arrival"
    incr failed
    continue
  }
  set insertion [tcl::mathfunc::max {*}$latencies]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$latencies]}]
  puts [format "%s: %d clock pins, insertion %.1f ps, skew %.1f ps" $corner [llength $latencies] $insertion $skew]
  if {$corner eq "SS"} {
    foreach {name value limit aim} [list insertion $insertion $insertion_limit_ps $insertion_aim_ps \
        skew $skew $skew_limit_ps $skew_aim_ps] {
      if {$value <= $limit} {
        incr passed
        puts [format "ok    %s %.1f ps at SS, limit %s, aim %s" $name $value $limit $aim]
      } else {
        incr failed
        puts [format "FAIL  %s %.1f ps at SS, over %s" $name $value $limit]
      }
    }
  }
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
