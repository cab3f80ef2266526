source flow/config.tcl
source flow/timing.tcl
set_thread_count $threads
suppress_message STA 1212

# Hold is repaired in a session of its own on the written global routes. Inside the setup session, after its round,
# 3,201 endpoints were not done after 11 minutes; a fresh session on the written database took 7 (runs/rc-1.rst).
# Scan_en is left free, so the shift paths get their hold repaired too. The setup margin keeps hold buffers off the
# paths that setup repair has just cleared.
read_corners {ss tt ff}
read_db $build_dir/5_1_global_route_setup.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints
set_dont_use $place_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment

estimate_parasitics -global_routing
route_slacks "global routes"
set start [clock seconds]
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin $route_hold_margin_ps -setup_margin $route_setup_margin_ps \
  -max_buffer_percent $hold_buffer_percent
puts "route: hold repair took [expr {[clock seconds] - $start}] s, [expr {[llength [$block getInsts]] - $before}] cells added"
route_slacks "hold repaired"

global_route -start_incremental
set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement
file delete -force $report_dir/route_congestion_hold.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/route_congestion_hold.rpt
global_connect
estimate_parasitics -global_routing
route_slacks "rerouted"

set report [open $report_dir/global_route_timing.txt w]
foreach corner {ss tt ff} {
  puts $report [format "worst_setup_slack_ps_%s %.1f" $corner [sta::worst_slack -max -corner $corner]]
  puts $report [format "worst_hold_slack_ps_%s %.1f" $corner [sta::worst_slack -min -corner $corner]]
}
close $report
write_db $build_dir/5_1_global_route.odb
