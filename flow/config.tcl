set design mmu
set threads 8
set build_dir build/flow
set report_dir $build_dir/reports

# platform
if {[info exists ::env(FLOW_HOME)]} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
  set platform_dir /opt/orfs/flow/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set layer_map $platform_dir/KLayout/asap7.lyt
set site asap7sc7p5t
set vt_tags {L SL R}
set vt_names {L LVT SL SLVT R RVT}
set macro_masters {fakeram_256x128 fakeram_256x64}

set cell_lefs {}
set cell_gds {}
foreach tag $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $lib_dir/$master.lib
}

# liberty of one corner (SS, TT or FF) for the given threshold flavors
proc corner_libs {corner {tags {}}} {
  if {$tags eq ""} { set tags $::vt_tags }
  set files {}
  foreach tag $tags {
    set vt [dict get $::vt_names $tag]
    foreach group {AO OA SIMPLE} {
      lappend files $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend files $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# synthesis
if {[info exists ::env(FLOW_RTL)] && $::env(FLOW_RTL) ne ""} {
  set rtl_files $::env(FLOW_RTL)
} else {
  set rtl_files [lsort [glob rtl/*.v]]
}
set synth_corner SS
set synth_seq_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set synth_tie_high {TIEHIx1_ASAP7_75t_L H}
set synth_tie_low {TIELOx1_ASAP7_75t_L L}
set synth_abc_driver BUFx2_ASAP7_75t_L
set synth_abc_load_ff 3.898
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*}
set clock_period_ps 1250
set slvt_limit 0.32
set slvt_aim 0.25

# floorplan
set target_utilization 0.47
set aspect_ratio 2.0
set core_margin 4.32
set macro_channel 7.0
set macro_halo 1.0
set bank_way_pattern {bank[^0-9/]*([0-9]+).*way[^0-9/]*([0-9]+)}
set walk_cache_master fakeram_256x64
set pin_layer_horizontal M4
set pin_layer_vertical M5
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid
set rail_width 0.018
set rail_pitch 0.54
set strap_width 2.2
set strap_spacing 1.0
set channel_strap_width 0.8
set m8_width 0.36
# three rail pairs
set m8_pitch 1.62
set m8_offset 5.0
# rows from a VSS strap's centre to the VDD strap's, odd
set m8_pair_rows 3
set feed_strap_width 1.24
set feed_strap_spacing 1.0
# Centre of each feed pair from the midpoint between two rail strap pairs. The westmost pair just fits in the core,
# and no strap covers only part of a macro.
set feed_pair_offset 2.87
set m8_m9_cut_pitch 0.114
# Cuts across the width of each via stack from an M2 rail to an M9 strap. With the whole strap width (14 cuts) the
# stacks' pads on M3 to M7 made columns that 43% of the router's second-pass markers touched (runs/route-4.rst).
set rail_stack_cuts 2
set rail_stack_margin 0.0
# Cuts across each stack from an M4 macro bar to an M9 strap: a full strap's width made M7 pads over the 0.64 um
# maximum width.
set macro_stack_cuts 4
# M8 straps across the macros: every third bar of a net (bar pitch 0.768 um in the macros' LEF)
set macro_bar_pitch 0.768
set macro_m8_width 0.48
set macro_m8_pitch 2.304
# gap from a macro's edge to an M9 strap that its M8 straps run on to
set macro_m8_reach 1.5
set bump_pitch 50.0
# SoC's pad edge, and the spacing of feed points along a strap under it
set bump_pad 20.0
set bump_point_pitch 2.0
set signoff_power signoff/mmu_power.toml

# scan
set scan_chains 16
set scan_max_length 1000
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_fanout 48

# placement
# Placed at 0.60, cells packed to 45-50% of the area in strips along the macro row (about 20 pins per um2) and left
# a third of the free area empty; the detailed router then stalled at 5,249 violations (runs/route-3.rst). At 0.45,
# global routing still overflowed in 132 gcells north of banks 2 and 3; at 0.38, in 4 (runs/place-5.rst). Cells
# occupy about 28% of the area left by the macros, so 0.38 with the padding spreads them over nearly all of it.
set place_density 0.38
set place_padding 1
set port_buffer BUFx2_ASAP7_75t_L
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFHQN* DFFLQ* DFFASR* DHL* DLL* SDFL*}
set setup_margin_ps 0
# Spare cells in groups, each input tied low by the group's tie cell and each output open. A group centre lies within
# 30 um of every point of the standard-cell area, so that two spares that a fix takes near its logic are at most the
# 60 um apart that a spare of drive 1 drives unbuffered at SS.
set spare_prefix spare
set spare_pitch 30.0
set spare_suffix _ASAP7_75t_L
set spare_kinds {
  INVx1 2 INVx2 1 BUFx2 1 BUFx4 1 NAND2x1 2 NOR2x1 2 AOI21x1 1 OAI21x1 1 AOI22x1 1 OAI22x1 1 XOR2x1 1 XNOR2x1 2
  AO22x1 1 SDFHx1 3
}
set spare_tie TIELOx1_ASAP7_75t_L
# two rows of 14 in the bands, and three heights in the eight channels and the east strip, which takes three columns
set spare_group_count 89
set spare_reach 32.0
set spare_fix_reach 60.0
set spare_fix_gates 50
set spare_fix_flops 8
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# clock tree
set clock_wire_layer M5
set htree_levels 4
set clock_cell_suffix _ASAP7_75t_SL
set htree_buffer BUFx16f$clock_cell_suffix
set htree_trunk_buffer BUFx16f$clock_cell_suffix
set leaf_buffer BUFx8$clock_cell_suffix
set leaf_gate ICGx4$clock_cell_suffix
set macro_clock_buffer BUFx12f$clock_cell_suffix
set cts_cluster_size 20
set tap_split_loads 20
set tap_sizes {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
set leaf_buffer_sizes {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
set leaf_gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
set balance_rounds 10
set balance_tolerance_ps 4
set clock_slew_limit_ps 75
set clone_enable_buffer BUFx4f_ASAP7_75t_L
set clone_enable_fanout 12
set hold_margin_ps 10
set insertion_limit_ps 350
set insertion_aim_ps 300
set skew_limit_ps 80
set skew_aim_ps 60
set hold_buffer_percent 30

# routing
# Layer RC for estimates, in kohm and fF per um. Capacitance is what the extraction gave per um of routed wire on
# route-5 (signal nets over 20 um, coupling counted to ground): the platform's values read 3 to 20% low on every layer
# but M5. Resistance is the extraction rules' own, raised by 14% for the vias that detailed routing adds and the
# estimate does not see (runs/rc-1.rst).
set layer_rc {
  M2 0.0339 0.190
  M3 0.0357 0.185
  M4 0.0206 0.213
  M5 0.0217 0.169
  M6 0.0135 0.193
  M7 0.0143 0.158
}
# the same, weighted by route-5's wire length on each layer
set signal_wire_rc {0.0255 0.191}
# On route-5 with the layer RC above, setup at SS still fell from global routes to extracted wires by 22 ps (median)
# and less than 46 ps on three quarters of the endpoints within 60 ps of failing, in the clock tree's estimate and the
# wire delay of long fanouts.
set route_setup_margin_ps 45
# On the same database at FF, hold fell by more than 13 ps on 1% of the endpoints within 15 ps of failing.
set route_hold_margin_ps 15
set route_slew_margin_pct 15
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set route_adjustment 0.25
# The H-tree keeps the default width and gets double spacing. The deck forbids an even multiple of the minimum width
# on M5 to M7 and wants a via exactly as wide as the wire it lands on, so double-width trunks left Rect Only markers
# at every via landing (runs/route-5.rst, runs/cts-5.rst).
set htree_ndr_width {M4 *1 M5 *1 M6 *1 M7 *1}
set htree_ndr_spacing {M4 *2 M5 *2 M6 *2 M7 *2}

# finishing
# Decap cells fill most of the gaps, as in the platform's own flow: plain fill of one or two sites left 1.36 million
# fill instances in the final database.
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R
  FILLERxp5_ASAP7_75t_R}
