set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# register banks
# The bank macro has a typical view only, so its arcs get 10% each way and its setup checks 10% more.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]

# drivers and loads
# Every input, the clocks too, is driven by a repeater or tree buffer of the shader core at the block edge,
# and every output sees such a repeater about 15 um away (4 fF with its wire).
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set control [at_mean_arrival ctl_clk]

# bundles from the adjacent sequencer
set_input_delay {*}$outside -max 375 [get_ports {bundle0_* bundle1_*}]
set_input_delay {*}$outside -min 0 [get_ports {bundle0_* bundle1_*}]

# load port from the far L1
set_input_delay {*}$outside -max 515 [get_ports {load_valid load_proc load_pair* load_quad* load_mask* load_data*}]
set_input_delay {*}$outside -min 0 [get_ports {load_valid load_proc load_pair* load_quad* load_mask* load_data*}]
set_output_delay {*}$outside -max 515 [get_ports load_ready]
set_output_delay {*}$outside -min 0 [get_ports load_ready]

# result export and its credit
set_output_delay {*}$outside -max 420 [get_ports {exp_valid exp_proc exp_pair* exp_fp64 exp_slots* exp_data*}]
set_output_delay {*}$outside -min 0 [get_ports {exp_valid exp_proc exp_pair* exp_fp64 exp_slots* exp_data*}]
set_input_delay {*}$outside -max 420 [get_ports exp_credit]
set_input_delay {*}$outside -min 0 [get_ports exp_credit]

# debug port on ctl_clk
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$control -max 940 $axi_inputs
set_input_delay {*}$control -min 0 $axi_inputs
set_output_delay {*}$control -max 940 $axi_outputs
set_output_delay {*}$control -min 0 $axi_outputs

# scan chains: 0 to 31 on clk through the tiles, 32 on ctl_clk
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
    scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23]
    scan_in[24] scan_in[25] scan_in[26] scan_in[27] scan_in[28] scan_in[29] scan_in[30] scan_in[31]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]
    scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23]
    scan_out[24] scan_out[25] scan_out[26] scan_out[27] scan_out[28] scan_out[29] scan_out[30] scan_out[31]}]
set_input_delay {*}$outside -max 500 $clk_scan_in
set_input_delay {*}$outside -min 0 $clk_scan_in
set_output_delay {*}$outside -max 500 $clk_scan_out
set_output_delay {*}$outside -min 0 $clk_scan_out
set_input_delay {*}$control -max 500 [get_ports {scan_in[32]}]
set_input_delay {*}$control -min 0 [get_ports {scan_in[32]}]
set_output_delay {*}$control -max 500 [get_ports {scan_out[32]}]
set_output_delay {*}$control -min 0 [get_ports {scan_out[32]}]

# scan enable, timed only where the layout flow leaves it free
# scan_en switches only while every clock runs at the 10 ns shift period, so its paths get ten clk cycles for
# setup. At one cycle its 13,000 loads took a fast tree of over 3,000 buffers.
if {[info exists ::flow_scan_free] && $::flow_scan_free} {
    set_input_delay {*}$outside -max 500 [get_ports scan_en]
    set_input_delay {*}$outside -min 0 [get_ports scan_en]
    set_multicycle_path 10 -setup -end -from [get_ports scan_en]
    set_multicycle_path 9 -hold -end -from [get_ports scan_en]
}

# asynchronous resets
# rst_n and ctl_rst_n are asynchronous pins that only the reset synchronizers' first stages read, so each is
# bounded to one clk period instead of being timed to a clock, and has no hold check.
set_max_delay -ignore_clock_latency 937.5 -from [get_ports {rst_n ctl_rst_n}]
set_false_path -hold -from [get_ports {rst_n ctl_rst_n}]
