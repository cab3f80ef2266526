source flow/config.tcl
set_thread_count $threads

read_db $build_dir/1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# channels between facing way macros
set channels {}
foreach west [$block getInsts] {
  if {[[$west getMaster] getName] ne "fakeram_256x128" || [$west getOrient] ne "MY"} {
    continue
  }
  set west_box [$west getBBox]
  foreach east [$block getInsts] {
    if {[[$east getMaster] getName] ne "fakeram_256x128" || [$east getOrient] ne "R0"} {
      continue
    }
    set east_box [$east getBBox]
    set gap [expr {([$east_box xMin] - [$west_box xMax]) / double($dbu)}]
    if {[$east_box yMin] == [$west_box yMin] && $gap > 0 && $gap <= 8.0} {
      lappend channels [expr {([$west_box xMax] + [$east_box xMin]) / 2.0 / $dbu}]
    }
  }
}
set channels [lsort -real $channels]
if {[llength $channels] != 8} {
  error "pdn: found [llength $channels] macro channels, expected 8"
}
set pair_pitch [expr {([lindex $channels end] - [lindex $channels 0]) / 7.0}]
puts "pdn: channels at $channels"

# rails, M9 straps over the macro bodies and in each channel
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
set strap_pitch [expr {$pair_pitch / 2}]
set first [expr {[lindex $channels 0] - $strap_pitch / 2 - $strap_width - $strap_spacing / 2}]
set offset [expr {fmod($first - $core_x0 + 10 * $strap_pitch, $strap_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $offset
foreach center $channels {
  set offset [expr {$center - $channel_strap_width - $channel_strap_width / 2 - $core_x0}]
  add_pdn_stripe -grid core -layer M9 -width $channel_strap_width -spacing $channel_strap_width \
    -pitch $strap_pitch -offset $offset -number_of_straps 1
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $m8_m9_cut_pitch -max_columns $rail_stack_cuts

# M8 straps in a grid of their own: beside the rails pdngen takes them for the rails' next level
define_pdn_grid -name upper -voltage_domains CORE
add_pdn_stripe -grid upper -layer M8 -width $strap_width -spacing $strap_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_connect -grid upper -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# macro supply bars on M4, reached by stacks where the M9 straps cross them
# A parallel M8 strap would join them by stacks as wide as the macro, which close M5 and M7 to routes across.
define_pdn_grid -name macros -macro -cells $macro_masters -halo {0 0 0 0} -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch $m8_m9_cut_pitch

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build_dir/2_pdn.odb
