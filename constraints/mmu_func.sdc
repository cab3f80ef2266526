# clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan shift is off in function: flops take D and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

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
set outside [at_mean_arrival clk]

# miss ports
set miss_inputs [get_ports {miss*_req_valid miss*_req_data[*] miss*_rsp_ready}]
set miss_outputs [get_ports {miss*_req_ready miss*_rsp_valid miss*_rsp_data[*]}]
set_input_delay {*}$outside -max 625 $miss_inputs
set_input_delay {*}$outside -min 0 $miss_inputs
set_output_delay {*}$outside -max 680 $miss_outputs
set_output_delay {*}$outside -min 0 $miss_outputs

# ace read port
set ace_inputs [get_ports {ace_arready ace_rvalid ace_rid[*] ace_rdata[*] ace_rresp[*] ace_rlast}]
set ace_outputs [get_ports {ace_arvalid ace_arid[*] ace_araddr[*] ace_arlen[*] ace_arsize[*] ace_arburst[*]
  ace_arcache[*] ace_arprot[*] ace_arqos[*] ace_arsnoop[*] ace_ardomain[*] ace_rready}]
set_input_delay {*}$outside -max 500 $ace_inputs
set_input_delay {*}$outside -min 0 $ace_inputs
set_output_delay {*}$outside -max 500 $ace_outputs
set_output_delay {*}$outside -min 0 $ace_outputs

# invalidate channel
set inv_inputs [get_ports {inv_valid inv_data[*]}]
set inv_outputs [get_ports {inv_ready inv_sync_done}]
set_input_delay {*}$outside -max 560 $inv_inputs
set_input_delay {*}$outside -min 0 $inv_inputs
set_output_delay {*}$outside -max 560 $inv_outputs
set_output_delay {*}$outside -min 0 $inv_outputs

# reset
set_input_delay {*}$outside -max 625 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan
set_input_delay {*}$outside -max 375 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 375 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
