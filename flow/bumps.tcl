source flow/config.tcl
read_db $build_dir/2_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# M9 straps of each net, as {x_center y_min y_max} in um
foreach net {VDD VSS} {
  dict set straps $net {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        dict lappend straps $net [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
}

# bumps on a grid centred on the die, VDD and VSS alternating like a chess board; each feeds the nearest strap of
# its net at the bump's height
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set x0 [expr {fmod($width / 2, $bump_pitch)}]
set y0 [expr {fmod($height / 2, $bump_pitch)}]
set points {VDD {} VSS {}}
for {set i 0} {$x0 + $i * $bump_pitch < $width} {incr i} {
  for {set j 0} {$y0 + $j * $bump_pitch < $height} {incr j} {
    set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
    set x [expr {$x0 + $i * $bump_pitch}]
    set y [expr {$y0 + $j * $bump_pitch}]
    set best {}
    foreach strap [dict get $straps $net] {
      lassign $strap center bottom top
      if {$y < $bottom || $y > $top} {
        continue
      }
      set distance [expr {abs($center - $x)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $center]
      }
    }
    if {$best eq ""} {
      error "bumps: no $net strap at y $y"
    }
    dict lappend points $net [format {["M9", %.3f, %.3f]} [lindex $best 1] $y]
  }
}

set channel [open $report_dir/power_sources.toml w]
puts $channel "\[power\]"
foreach net {VDD VSS} {
  puts $channel "sources.$net = \[[join [dict get $points $net] {, }]\]"
}
close $channel
puts "bumps: [llength [dict get $points VDD]] VDD and [llength [dict get $points VSS]] VSS points in $report_dir/power_sources.toml"
