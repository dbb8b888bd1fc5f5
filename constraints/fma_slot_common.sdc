set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
# Every input, the clock too, is driven by a repeater or tree buffer of the top standing at the pin, and
# every output sees a repeater about 15 um away (4 fF with its wire).
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# operands and control from the spine
set_input_delay {*}$outside -max 500 [get_ports {op_* rst stat_clear scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {op_* rst stat_clear scan_in*}]

# section operands from the gang registers beside the row
set_input_delay {*}$outside -max 150 [get_ports {gang_sec_a* gang_sec_b*}]
set_input_delay {*}$outside -min 0 [get_ports {gang_sec_a* gang_sec_b*}]

# carry chain across the four slots
# Each tile gets one share of the chain: 360 ps from the section operands to cy_out, and 80 ps from cy_in to
# cy_out. The carry reaches slot 3 near 670 ps, so its path to the section sum register is held by flat
# timing of the top, not here.
set_input_delay {*}$outside -max 430 [get_ports cy_in]
set_input_delay {*}$outside -min 0 [get_ports cy_in]
set_output_delay {*}$outside -max 400 [get_ports cy_out]
set_output_delay {*}$outside -min 0 [get_ports cy_out]

# products and section sums to the gang network
set_output_delay {*}$outside -max 600 [get_ports {gang_pp_* gang_sec_sum* gang_sec_lz* gang_sec_lo*}]
set_output_delay {*}$outside -min 0 [get_ports {gang_pp_* gang_sec_sum* gang_sec_lz* gang_sec_lo*}]

# scan enable from the top, timed only where the layout flow leaves it free
if {[info exists ::flow_scan_free] && $::flow_scan_free} {
    set_input_delay {*}$outside -max 500 [get_ports scan_en]
    set_input_delay {*}$outside -min 0 [get_ports scan_en]
}

# results and status to the bank end
set_output_delay {*}$outside -max 500 [get_ports {res_* stat_ops* stat_flags* scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {res_* stat_ops* stat_flags* scan_out*}]
