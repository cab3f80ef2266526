source flow/config.tcl
set_thread_count $threads
suppress_message STA 1212

foreach lib [concat [corner_libs SS] $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/2_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

read_sdc constraints/mmu_func.sdc
# The flow times scan_en as a live input, so that shift paths get repaired too. Sign-off holds it by case analysis
# in each mode.
unset_case_analysis [get_ports scan_en]

source $platform_dir/setRC.tcl
foreach {layer resistance capacitance} $layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 0
set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 0
set_dont_use $place_dont_use

# global placement
set start [clock seconds]
# Timing-driven rounds keep no buffers of their own: with kept changes (18,042 buffers made and 10,540 removed),
# the repair_design that follows crashed with signal 11 in dbNetwork::findFlatDbNet on a pin of the rebuilt netlist.
global_placement -timing_driven -routability_driven -density $place_density -pad_left $place_padding \
  -pad_right $place_padding -keep_resize_below_overflow 0
puts "place: global placement took [expr {[clock seconds] - $start}] s"

source flow/spares.tcl

# scan chains by location: bands from south to north, each a loop that leaves and returns at the west edge
# SDFH has only QN, so every hop inverts the shifted data. Test patterns must allow for it.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flop_count [llength $flops]
set length [expr {int(ceil($flop_count / double($scan_chains)))}]
# a chain over the target is stitched all the same, and scripts/check_floorplan.tcl reports it
if {$length > $scan_max_length} {
  puts "place: warning: $flop_count flops need chains of $length, over the target of $scan_max_length"
}
set flops [lsort -integer -index 2 $flops]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set half [expr {[llength $band] / 2}]
  set order [concat [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $band $half end]]]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $previous
    }
  }

  # scan_out comes tied low from the RTL: drop its tie buffer and take the last flop
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  set loads [$tied getITerms]
  if {[llength $loads] == 1 && [[lindex $loads 0] isOutputSignal]} {
    set buffer [[lindex $loads 0] getInst]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $tied
  }
  $port connect $previous
  lappend lengths [llength $order]
}
puts "place: $flop_count scan flops in chains of $lengths"

# constraint checks
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set unconstrained [sta::redirect_string_end]
if {[string trim $unconstrained] ne ""} {
  puts $unconstrained
  error "place: unconstrained endpoints"
}

# port buffers and tie cells
# route-6 had 35 ports wired straight to logic, and one TIELO cell driving the buffers of all 44 constant ACE outputs
# with 11 ns of slew. Every port gets a buffer of its own, and every tie load a tie cell beside it.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach tie [list "[lindex $synth_tie_low 0]/[lindex $synth_tie_low 1]" "[lindex $synth_tie_high 0]/[lindex $synth_tie_high 1]"] {
  repair_tie_fanout -separation 1 $tie
}

# repair
estimate_parasitics -placement
repair_design
puts "place: repair_design done at [expr {[clock seconds] - $start}] s"
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
puts "place: repair_timing done at [expr {[clock seconds] - $start}] s"
set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement
check_placement -verbose
global_connect

# every cell on the supplies
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating]} {
  error "place: [llength $floating] supply pins unconnected, e.g. [lrange $floating 0 4]"
}

# reports
estimate_parasitics -placement
set report [open $report_dir/place_timing.txt w]
puts $report [format "worst_setup_slack_ps %.1f" [sta::worst_slack -max]]
puts $report [format "total_negative_slack_ps %.1f" [sta::total_negative_slack -max]]
close $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $report_dir/place_paths.txt
report_checks -path_delay min -group_path_count 5 >> $report_dir/place_paths.txt

set counts {}
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts taps
  } elseif {[string match ${spare_prefix}_* [$inst getName]]} {
    dict incr counts spares
  } else {
    dict incr counts cells
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> tag
    dict incr counts "cells_$tag"
  }
}
set report [open $report_dir/place_area.txt w]
puts $report [format "design_area_um2 %.0f" [expr {[rsz::design_area] * 1e12}]]
set core [$block getCoreArea]
puts $report [format "utilization_pct %.2f" [expr {100 * $used / ([$core dx] * double([$core dy]))}]]
dict for {key value} $counts {
  puts $report "$key $value"
}
puts $report "scan_chains $lengths"
close $report

write_db $build_dir/3_place.odb
