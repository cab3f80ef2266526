source flow/config.tcl
suppress_message STA 1212

set database $::env(HANDOFF_DB)
set out $::env(HANDOFF_DIR)
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {$mode ni {func shift}} {
  error "handoff: MODE $mode is neither func nor shift"
}
set view [expr {$mode eq "func" ? "mmu" : "mmu_shift"}]_[string tolower $corner]
foreach input [list $database $out/mmu.spef] {
  if {![file exists $input]} {
    error "handoff: no $input"
  }
}

# one corner a session: with two loaded, the fast view takes the slow corner's clock to output
set libs [corner_libs $corner]
set target $out/$view.lib

# The early arcs come from copies of the cell libraries at their lowest pin capacitances, on which the late path that
# write_timing_model times is the early path (scripts/early_view.py makes the early view from them).
if {[info exists ::env(HANDOFF_EARLY)]} {
  set folder $out/logs/libs_[expr {$mode eq "func" ? "" : "shift_"}]$corner
  file mkdir $folder
  set copies {}
  foreach lib $libs {
    set copy $folder/[file rootname [file tail [string map {.gz ""} $lib]]].lib
    puts [exec python3 scripts/min_caps.py $lib $copy]
    lappend copies $copy
  }
  set libs $copies
  set target $out/logs/${view}_early_arcs.lib
}
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_db $database

# The view is written from the mode's SDC less its set_driving_cell. write_timing_model would count the port driver
# into every arc, and the top, which times its own driver, would see it twice.
set channel [open constraints/mmu_$mode.sdc]
set sdc [read $channel]
close $channel
if {[regsub -all -line {^set_driving_cell .*$} $sdc "" sdc] != 1} {
  error "handoff: expected exactly one set_driving_cell in constraints/mmu_$mode.sdc"
}

# The shift view also leaves scan_en free. Held at 1 by the mode's case analysis it would have no arc, and the top
# could not time its change between shift and capture.
if {$mode eq "shift" && [regsub -all -line {^set_case_analysis 1 \[get_ports scan_en\]$} $sdc "" sdc] != 1} {
  error "handoff: expected exactly one set_case_analysis on scan_en in constraints/mmu_shift.sdc"
}
file mkdir $out/logs
set sdc_file $out/logs/[file rootname [file tail $target]].sdc
set channel [open $sdc_file w]
puts -nonewline $channel $sdc
close $channel
set ::clock_tree_built 1
read_sdc $sdc_file

# parasitics on every net that has a load
read_spef $out/mmu.spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
  puts $annotation
  error "handoff: nets partly without parasitics"
}
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [sta::get_port_pin_error driver $name]
  set pins [$driver connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    set direction [sta::pin_direction $pin]
    if {[$pin is_top_level_port] ? $direction eq "output" : $direction eq "input"} {
      lappend unannotated $name
      break
    }
  }
  $pins finish
}
if {[llength $unannotated]} {
  error "handoff: [llength $unannotated] loaded nets without parasitics, e.g. [lrange $unannotated 0 4]"
}

write_timing_model -library_name $view -cell_name mmu $target
