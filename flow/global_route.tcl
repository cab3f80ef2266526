source flow/config.tcl
source flow/timing.tcl
set_thread_count $threads
suppress_message STA 1212

# Hold is repaired at every corner that sign-off times. No clock here is generated or divided, so the corners do
# not mix in one session.
read_corners {ss tt ff}
read_db $build_dir/4_cts.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints
set_dont_use $place_dont_use

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment

# the H-tree at double spacing
create_ndr -name htree -width $htree_ndr_width -spacing $htree_ndr_spacing
set htree_nets 0
foreach net [$block getNets] {
  if {[string match htree_* [$net getName]] || $net eq [[$block findBTerm clk] getNet]} {
    assign_ndr -ndr htree -net [$net getName]
    incr htree_nets
  }
}
puts "route: $htree_nets H-tree nets at double spacing"

# A trial left 65 gcell edges one track over, in a row across banks 2 and 3, after 20 iterations. The rest of the
# overflow is left to the detailed router, to avoid hours of rerouting rounds that each take NDRs off the H-tree.
file delete -force $report_dir/route_congestion.rpt $report_dir/route_congestion_repaired.rpt
global_route -congestion_report_file $report_dir/route_congestion.rpt -congestion_iterations 10 -allow_congestion
estimate_parasitics -global_routing
route_slacks "global routes"
set start [clock seconds]

global_route -start_incremental
# route-6's sign-off found 1,886 pins over the 320 ps slew limit at SS on extracted wires (median 349 ps), which the
# repairs on placement estimates had passed; nets vary by about 15% around the fitted estimate (runs/rc-1.rst).
repair_design -slew_margin $route_slew_margin_pct -cap_margin $route_slew_margin_pct
repair_timing -setup -setup_margin $route_setup_margin_ps
puts "route: setup repair took [expr {[clock seconds] - $start}] s"
route_slacks "setup repaired"
set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement
# the overflow left above goes to the detailed router here too
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/route_congestion_repaired.rpt

estimate_parasitics -global_routing
route_slacks "setup rerouted"
write_db $build_dir/5_1_global_route_setup.odb
