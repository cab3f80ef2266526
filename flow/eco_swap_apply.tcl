source flow/config.tcl
source flow/timing.tcl
set_thread_count $threads
suppress_message STA 1212

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set input_db [setting SWAP_INPUT $build_dir/5_2_eco.odb]
set spef [setting SWAP_SPEF $build_dir/5_2_eco.spef]
set output_db [setting SWAP_OUTPUT $build_dir/5_3_swap.odb]
set swap_reports [setting SWAP_REPORTS $report_dir]
set swap_list [setting SWAP_LIST $swap_reports/swap_list.txt]

read_corners
read_db $input_db
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
read_spef -corner ss $spef
read_spef -corner ff $spef

# each cell takes its new flavor; every wire on it must stay
set channel [open $swap_list]
set lines [split [string trim [read $channel]] \n]
close $channel
set swapped 0
foreach line $lines {
  if {$line eq ""} {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "swap: no instance $name or master $master_name"
  }
  set wired {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      lappend wired $net
    }
  }
  if {![$inst swapMaster $master]} {
    error "swap: $name did not take $master_name"
  }
  foreach net $wired {
    if {[$net getWire] eq "NULL"} {
      error "swap: net [$net getName] lost its wire when $name was swapped"
    }
  }
  incr swapped
}
puts "swap: $swapped cells swapped in place"
write_db $output_db

foreach corner {ss ff} {
  puts [format "swap: applied: setup %.1f ps, hold %.1f ps at %s" [sta::worst_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] $corner]
}
set report [open $swap_reports/swap_timing.txt w]
foreach corner {ss ff} {
  puts $report [format "worst_setup_slack_ps_%s %.1f" $corner [sta::worst_slack -max -corner $corner]]
  puts $report [format "worst_hold_slack_ps_%s %.1f" $corner [sta::worst_slack -min -corner $corner]]
}
puts $report "swapped_cells $swapped"
close $report
report_check_types -max_slew -max_capacitance -violators > $swap_reports/swap_slew.txt
report_checks -path_delay max -group_path_count 5 -corner ss > $swap_reports/swap_paths.txt
report_checks -path_delay min -group_path_count 5 -corner ff >> $swap_reports/swap_paths.txt
