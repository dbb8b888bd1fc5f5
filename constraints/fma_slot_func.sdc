create_clock -name clk -period 937.5 [get_ports clk]

# scan shift off
set_case_analysis 0 [get_ports scan_en]

source constraints/fma_slot_common.sdc
