# Sourced by flow/eco.tcl in place of its repair when ECO_EDITS names this file. Cells are picked by master and
# spread over the block by name, so any routed database of the block serves.
set block [ord::get_db_block]

proc trial_pick {insts count} {
  set insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
  set step [expr {[llength $insts] / $count}]
  set picked {}
  for {set i 0} {$i < $count} {incr i} {
    lappend picked [lindex $insts [expr {$i * $step + $step / 2}]]
  }
  return $picked
}

proc trial_insts {master} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend insts $inst
    }
  }
  return $insts
}

# sizing
foreach inst [trial_pick [trial_insts BUFx2_ASAP7_75t_L] 5] {
  puts "eco_trial: [$inst getName] BUFx2_ASAP7_75t_L to BUFx4f_ASAP7_75t_L"
  replace_cell [$inst getName] BUFx4f_ASAP7_75t_L
}

# threshold swaps
foreach inst [trial_pick [trial_insts NAND2x1_ASAP7_75t_L] 5] {
  puts "eco_trial: [$inst getName] NAND2x1_ASAP7_75t_L to NAND2x1_ASAP7_75t_SL"
  replace_cell [$inst getName] NAND2x1_ASAP7_75t_SL
}

# buffers on scan flops' outputs with two to four loads
set flops {}
foreach inst [trial_insts SDFHx1_ASAP7_75t_L] {
  set net [[$inst findITerm QN] getNet]
  if {$net ne "NULL" && [regexp {^[A-Za-z0-9_]+$} [$net getName]] && [llength [$net getBTerms]] == 0 &&
      [llength [$net getITerms]] >= 3 && [llength [$net getITerms]] <= 5} {
    lappend flops $inst
  }
}
set index 0
foreach inst [trial_pick $flops 5] {
  set net [[$inst findITerm QN] getNet]
  puts "eco_trial: buffer on [$net getName] ([expr {[llength [$net getITerms]] - 1}] loads)"
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name eco_trial_buffer_$index \
    -net_name eco_trial_net_$index
  incr index
}
