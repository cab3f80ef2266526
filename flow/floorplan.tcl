source flow/config.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $build_dir/synth.v
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

# scan flops
# swapMaster refuses masters with other pins, so each flop is rebuilt under its own name. SI stays open until the
# chains are stitched after global placement.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "floorplan: no scan_en net"
}
set swapped 0
foreach inst [$block getInsts] {
  set old [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} $old -> kind tag]} {
    continue
  }
  if {![dict exists $scan_swap $kind]} {
    error "floorplan: no scan twin for $old"
  }
  set master [$db findMaster "[dict get $scan_swap $kind]_ASAP7_75t_$tag"]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "floorplan: $swapped flops swapped for scan flops"

# scan enable tree
# Timing a net of some 15,000 pins takes OpenSTA minutes at every update, so scan_en is split before placement:
# loads in name order, which keeps a module's flops on one buffer, and levels until the port drives few.
set buffer_master [$db findMaster $scan_enable_buffer]
set level 0
while {[llength [$scan_enable getITerms]] > $scan_enable_fanout} {
  set loads [lsort -command {apply {{a b} {
    string compare [[$a getInst] getName] [[$b getInst] getName]
  }}} [$scan_enable getITerms]]
  set count 0
  for {set first 0} {$first < [llength $loads]} {incr first $scan_enable_fanout} {
    # A buffer and its net never share a name: read_spef took the net's nodes (scan_enable_0_184:50) for pins of
    # the buffer and left those nets without parasitics (route-6).
    set buffer [odb::dbInst_create $block $buffer_master "scan_enable_buffer_${level}_$count"]
    set net [odb::dbNet_create $block "scan_enable_${level}_$count"]
    foreach iterm [lrange $loads $first [expr {$first + $scan_enable_fanout - 1}]] {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $scan_enable
    incr count
  }
  puts "floorplan: scan_en level $level of $count buffers"
  incr level
}

# outline from the netlist's area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set tap_master [$db findMaster $tap_cell]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set site_width 0.054
set row_height 0.27

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# The die, not the core, has the aspect ratio, so the core width is the ratio times the core height with both
# margins, less both margins. The height solves that area equation and is rounded up to 8 rows (2.16 um).
proc core_height_for {area ratio margin} {
  set extra [expr {2.0 * $margin * ($ratio - 1.0)}]
  return [snap_up [expr {(sqrt($extra * $extra + 4.0 * $ratio * $area) - $extra) / (2.0 * $ratio)}] 2.16]
}

set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set core_height [core_height_for $core_area $aspect_ratio $core_margin]
set tap_estimate [expr {($core_height / $row_height) * (ceil($core_height * $aspect_ratio / $tap_distance) + 4) * $tap_area}]
set core_area [expr {($cell_area + $macro_area + $tap_estimate) / $target_utilization}]
set core_height [core_height_for $core_area $aspect_ratio $core_margin]
set core_width [expr {$aspect_ratio * ($core_height + 2 * $core_margin) - 2 * $core_margin}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, taps about %.0f um2, core %.3f x %.3f um" \
  $cell_area $macro_area $tap_estimate $core_width $core_height]

initialize_floorplan -site $site -die_area "0 0 $die_width $die_height" \
  -core_area "$core_x0 $core_y0 $core_x1 $core_y1"
source $platform_dir/openRoad/make_tracks.tcl

# macro row
set ways {}
set walk_cache {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq $walk_cache_master} {
    lappend walk_cache $name
  } elseif {[regexp -nocase $bank_way_pattern $name -> bank way]} {
    if {[dict exists $ways $bank $way]} {
      error "floorplan: bank $bank way $way twice ($name)"
    }
    dict set ways $bank $way $name
  } else {
    error "floorplan: $name ($master) is no bank way and no walk-cache half"
  }
}
if {[dict size $ways] != 4 || [llength $walk_cache] != 2} {
  error "floorplan: expected 4 banks and 2 walk-cache macros, found [dict size $ways] and [llength $walk_cache]"
}

set way_master [$db findMaster fakeram_256x128]
set macro_width [expr {[$way_master getWidth] / double($dbu)}]
set macro_height [expr {[$way_master getHeight] / double($dbu)}]
set row_y [expr {$core_y0 + [snap_up [expr {($core_height - $macro_height) / 2}] 2.16]}]

# each pair faces its channel: west macro mirrored (pins east), east macro as drawn (pins west)
set x $core_x0
foreach bank [lsort -integer [dict keys $ways]] {
  if {[dict size [dict get $ways $bank]] != 4} {
    error "floorplan: bank $bank has [dict size [dict get $ways $bank]] ways"
  }
  foreach {west east} {0 1 2 3} {
    place_macro -macro_name [dict get $ways $bank $west] -location "$x $row_y" -orientation MY -exact
    set x [expr {$core_x0 + [snap_up [expr {$x - $core_x0 + $macro_width + $macro_channel}] $site_width]}]
    place_macro -macro_name [dict get $ways $bank $east] -location "$x $row_y" -orientation R0 -exact
    set x [expr {$core_x0 + [snap_up [expr {$x - $core_x0 + $macro_width}] $site_width]}]
  }
}

# walk cache stacked at the east end, pins east
# The upper macro's lowest pin lies 0.048 um above its edge, and the lower macro's obstruction needs 0.072 um as wide
# metal on M4 (route-5 to route-7 had the marker there). The gap is two M4 track pitches, so that the upper macro's M4
# pins stay on the tracks: one row (0.27 um) put them off, and route-8's router found no way into them (DRT-0255).
set stack_gap 0.096
set y $row_y
foreach name [lsort $walk_cache] {
  set inst [$block findInst $name]
  place_macro -macro_name $name -location "$x $y" -orientation MY -exact
  set y [expr {$y + [[$inst getMaster] getHeight] / double($dbu) + $stack_gap}]
}
set row_end [expr {$x + [[[$block findInst [lindex $walk_cache 0]] getMaster] getWidth] / double($dbu)}]
set row_top [expr {$row_y + $macro_height}]
if {$core_x1 - $row_end < 14.0} {
  error "floorplan: [format %.1f [expr {$core_x1 - $row_end}]] um east of the macro row leaves rows too short for taps"
}
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# pins
set x_mid [expr {$die_width / 2}]
set port_span [expr {($core_width - 20.0) / 4}]
foreach port {0 1 2 3} {
  set x0 [expr {$core_x0 + $port * $port_span + ($port >= 2 ? 20.0 : 0.0)}]
  set x1 [expr {$x0 + $port_span - 2.0}]
  set_io_pin_constraint -pin_names "miss${port}_*" -region top:$x0-$x1
  set_io_pin_constraint -pin_names "miss[expr {$port + 4}]_*" -region bottom:$x0-$x1
}
set_io_pin_constraint -pin_names {ace_*} -region right:[expr {$row_top + 2.0}]-[expr {$core_y1 - 2.0}]
set_io_pin_constraint -pin_names {inv_*} -region right:[expr {$core_y0 + 2.0}]-[expr {$row_y - 2.0}]

place_pin -pin_name clk -layer $pin_layer_vertical -location "[expr {$x_mid - 0.96}] $die_height" \
  -pin_size {0.024 0.24} -force_to_die_boundary
place_pin -pin_name rst_n -layer $pin_layer_vertical -location "[expr {$x_mid + 0.96}] $die_height" \
  -pin_size {0.024 0.24} -force_to_die_boundary

# scan ends: chains 0 to 7 below the macro row, 8 to 15 above, numbered from the south
set half [expr {$scan_chains / 2}]
set band [expr {($row_y - $core_y0 - 4.0) / $half}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$chain < $half} {
    set y [expr {$core_y0 + ($chain + 0.5) * $band}]
  } else {
    set y [expr {$row_top + 4.0 + ($chain - $half + 0.5) * $band}]
  }
  place_pin -pin_name "scan_in\[$chain\]" -layer $pin_layer_horizontal -location "0 [expr {$y - 0.48}]" \
    -pin_size {0.24 0.024} -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer $pin_layer_horizontal -location "0 [expr {$y + 0.48}]" \
    -pin_size {0.24 0.024} -force_to_die_boundary
}
place_pin -pin_name scan_en -layer $pin_layer_horizontal -location "0 [expr {$row_y - 2.0}]" \
  -pin_size {0.24 0.024} -force_to_die_boundary

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# report
set tap_total 0.0
set std_total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_total [expr {$tap_total + $area}]
  } else {
    set std_total [expr {$std_total + $area}]
  }
}
set utilization [expr {($std_total + $tap_total + $macro_area) / ($core_width * $core_height)}]
set report [open $report_dir/floorplan.txt w]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "cell_area_um2 %.1f" $std_total]
puts $report [format "tap_area_um2 %.1f" $tap_total]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization %.4f" $utilization]
puts $report [format "scan_flops %d" $swapped]
puts $report [format "macro_row_um %.3f %.3f %.3f %.3f" $core_x0 $row_y $row_end $row_top]
close $report
puts [format "floorplan: utilization %.1f%%" [expr {100 * $utilization}]]

write_db $build_dir/1_floorplan.odb
