source flow/config.tcl
source flow/timing.tcl
suppress_message STA 1212

read_corners
read_db $build_dir/5_1_global_route.odb

set ::clock_tree_built 1
read_constraints

# detailed routing takes most of the run, so it gets more threads than the other stages
set_thread_count 12
file delete -force $report_dir/route_drc.rpt
detailed_route -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 1 -verbose 1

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
