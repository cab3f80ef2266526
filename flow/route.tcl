source flow/config.tcl
set_thread_count $threads
suppress_message STA 1212

define_corners ss ff
foreach lib [concat [corner_libs SS] $macro_libs] {
  read_liberty -corner ss $lib
}
foreach lib [concat [corner_libs FF] $macro_libs] {
  read_liberty -corner ff $lib
}
read_db $build_dir/4_cts.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc constraints/mmu_func.sdc
# scan_en stays free in the flow, as at placement
unset_case_analysis [get_ports scan_en]
# With the tree built, setup from scan_en to the clock gates' SE pins comes out short, and repair strung
# buffers on it. Sign-off holds scan_en at 0 in func and times it at the shift clock, so only its hold
# matters here.
set_false_path -setup -from [get_ports scan_en]

source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 0
set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 0
set_dont_use $place_dont_use

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment

# the H-tree at double width and spacing
create_ndr -name htree -width $htree_ndr_width -spacing $htree_ndr_spacing
set htree_nets 0
foreach net [$block getNets] {
  if {[string match htree_* [$net getName]] || $net eq [[$block findBTerm clk] getNet]} {
    assign_ndr -ndr htree -net [$net getName]
    incr htree_nets
  }
}
puts "route: $htree_nets H-tree nets at double width and spacing"

global_route -congestion_report_file $report_dir/route_congestion.rpt -congestion_iterations 50
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental
global_connect
write_db $build_dir/5_1_global_route.odb

# detailed routing takes most of the run, so it gets more threads than the other stages
set_thread_count 10
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

# extraction drops the router's patches, so the database is written first
write_db $build_dir/5_route.odb

# reports on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
# the timer sees extracted values only once they are read back
write_spef $build_dir/5_route.spef
read_spef $build_dir/5_route.spef
set report [open $report_dir/route_timing.txt w]
foreach corner {ss ff} {
  puts $report [format "worst_setup_slack_ps_%s %.1f" $corner [sta::worst_slack -max -corner $corner]]
  puts $report [format "worst_hold_slack_ps_%s %.1f" $corner [sta::worst_slack -min -corner $corner]]
}
set channel [open $report_dir/route_drc.rpt]
puts $report "router_violations [regexp -all {violation type} [read $channel]]"
close $channel
close $report
report_checks -path_delay max -group_path_count 5 -corner ss > $report_dir/route_paths.txt
report_checks -path_delay min -group_path_count 5 -corner ff >> $report_dir/route_paths.txt
