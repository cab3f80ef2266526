# clock
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift: every flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# scan ports
set_input_delay {*}$outside -max 3000 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional ports, half the shift period
set other_inputs [get_ports {rst_n miss*_req_valid miss*_req_data[*] miss*_rsp_ready ace_arready ace_rvalid ace_rid[*]
  ace_rdata[*] ace_rresp[*] ace_rlast inv_valid inv_data[*]}]
set other_outputs [get_ports {miss*_req_ready miss*_rsp_valid miss*_rsp_data[*] ace_arvalid ace_arid[*] ace_araddr[*]
  ace_arlen[*] ace_arsize[*] ace_arburst[*] ace_arcache[*] ace_arprot[*] ace_arqos[*] ace_arsnoop[*] ace_ardomain[*] ace_rready inv_ready inv_sync_done}]
set_input_delay {*}$outside -max 5000 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max 5000 $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs
