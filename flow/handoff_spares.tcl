source flow/config.tcl

set database $::env(HANDOFF_DB)
set out $::env(HANDOFF_DIR)
if {![file exists $database]} {
  error "handoff: no database $database"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# what drives a pin: the cell and pin on its net's output, or the port
proc driver {net} {
  if {$net eq "NULL"} {
    return "open"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    return "port [$bterm getName]"
  }
  return "undriven"
}

set rows {}
foreach inst [$block getInsts] {
  if {![regexp "^${spare_prefix}_(\[0-9\]+)_" [$inst getName] -> group]} {
    continue
  }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getIoType] eq "OUTPUT"} {
      set loads [expr {[$iterm getNet] eq "NULL" ? 0 : [llength [[$iterm getNet] getITerms]] - 1}]
      lappend outputs "$pin:[expr {$loads ? "$loads loads" : "open"}]"
    } else {
      lappend inputs "$pin:[driver [$iterm getNet]]"
    }
  }
  set box [$inst getBBox]
  lappend rows [list [$inst getName] [[$inst getMaster] getName] $group \
    [format %.3f [expr {[$box xMin] / double($dbu)}]] [format %.3f [expr {[$box yMin] / double($dbu)}]] \
    [$inst getOrient] [join $inputs " "] [join $outputs " "]]
}
if {![llength $rows]} {
  error "handoff: no cell named ${spare_prefix}_* in $database"
}

set file [open $out/mmu_spares.csv w]
puts $file "name,master,group,x_um,y_um,orient,inputs,outputs"
foreach row [lsort -index 0 $rows] {
  puts $file [join $row ,]
}
close $file
puts "handoff: [llength $rows] spare cells in mmu_spares.csv"
