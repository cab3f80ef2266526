proc read_corners {{corners {ss ff}}} {
  global macro_libs
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [corner_libs [string toupper $corner]] $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# The flow leaves scan_en free, so that hold repair sees the shift paths. With the tree built, setup from scan_en to
# the clock gates' SE pins comes out short, and repair strung buffers on it. Sign-off holds scan_en at 0 in func and
# times it at the shift clock, so only its hold matters here.
proc read_constraints {} {
  global platform_dir m8_resistance m9_resistance layer_rc signal_wire_rc
  read_sdc constraints/mmu_func.sdc
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  source $platform_dir/setRC.tcl
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
  set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 0
  set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 0
}

# worst setup and hold slack at each corner of the session
proc route_slacks {when} {
  foreach corner {ss tt ff} {
    puts [format "route: %s: setup %.1f ps, hold %.1f ps at %s" $when [sta::worst_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] $corner]
  }
}
