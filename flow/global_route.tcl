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

# A trial left 65 gcell edges one track over, in a row across banks 2 and 3, after 20 iterations. The rest of the
# overflow is left to the detailed router, to avoid hours of rerouting rounds that each take NDRs off the H-tree.
global_route -congestion_report_file $report_dir/route_congestion.rpt -congestion_iterations 10 -allow_congestion
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin_ps
# Hold is repaired after detailed routing, on extracted wires (flow/eco.tcl). Done here, with every inserted buffer
# routed again incrementally, it ran for over an hour on 2,521 endpoints without finishing.
detailed_placement
global_route -end_incremental
global_connect
write_db $build_dir/5_1_global_route.odb

