source flow/config.tcl
source flow/timing.tcl
set_thread_count $threads
suppress_message STA 1212

read_corners
if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
  set eco_name eco_trial
} else {
  set eco_name eco
}
read_db $build_dir/5_2_${eco_name}.odb
set ::clock_tree_built 1
read_constraints

# reports on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_2_${eco_name}.spef
read_spef $build_dir/5_2_${eco_name}.spef
set report [open $report_dir/${eco_name}_timing.txt w]
foreach corner {ss ff} {
  puts $report [format "worst_setup_slack_ps_%s %.1f" $corner [sta::worst_slack -max -corner $corner]]
  puts $report [format "worst_hold_slack_ps_%s %.1f" $corner [sta::worst_slack -min -corner $corner]]
}
set channel [open $report_dir/${eco_name}_drc.rpt]
puts $report "router_violations [regexp -all {violation type} [read $channel]]"
close $channel
set channel [open $report_dir/eco_check.txt]
puts -nonewline $report [read $channel]
close $channel
close $report
report_checks -path_delay max -group_path_count 5 -corner ss > $report_dir/${eco_name}_paths.txt
report_checks -path_delay min -group_path_count 5 -corner ff >> $report_dir/${eco_name}_paths.txt
