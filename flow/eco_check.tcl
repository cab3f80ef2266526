source flow/config.tcl
source flow/eco_route.tcl

# the router's checker on the ECO's routed database
set db $::env(ECO_DB)
set reports $::env(ECO_REPORTS)
read_db $db
set block [ord::get_db_block]
set report $reports/eco_check.rpt
file delete -force $report
drt::check_drc -output_file $report

# A bare check also reports markers at the edges of its own tiles, and markers within one net where sign-off's
# routing check finds none, so only markers between two objects that touch a net of the ECO's routing are counted, and
# the signal nets that they name are listed.
set routed {}
foreach name [read_names $reports/eco_routed.txt] {
  dict set routed $name 1
}
set channel [open $report]
set text [read $channel]
close $channel
set markers 0
set between 0
set touched 0
set marked {}
foreach line [split $text "\n"] {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
    continue
  }
  incr markers

  # the report escapes brackets in names that the database may keep plain
  set nets {}
  set objects [regexp -all -inline {\S+} $sources]
  foreach source $objects {
    if {[string match "net:*" $source]} {
      set name [string range $source 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "eco: the checker names net $name, which the block lacks"
      }
      lappend nets $net
    }
  }
  if {[llength $objects] < 2} {
    continue
  }
  incr between
  set hit 0
  foreach net $nets {
    if {[dict exists $routed [$net getName]]} {
      set hit 1
    }
  }
  if {!$hit} {
    continue
  }
  incr touched
  foreach net $nets {
    if {![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
      dict set marked [$net getName] 1
    }
  }
}
if {$markers != [regexp -all {violation type} $text]} {
  error "eco: $report has markers without sources"
}

set channel [open $reports/eco_marked.txt w]
puts $channel [join [dict keys $marked] "\n"]
close $channel
set channel [open $reports/eco_check.txt w]
puts $channel "checker_markers $markers"
puts $channel "checker_markers_between_two_objects $between"
puts $channel "checker_markers_on_routed_nets $touched"
close $channel
puts "eco: checker: $markers markers, $between between two objects, $touched of them on routed nets, which name [dict size $marked] signal nets"
