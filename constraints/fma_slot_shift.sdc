create_clock -name clk -period 10000 [get_ports clk]

# scan shift on
# The layout flow sets flow_scan_free to leave scan_en free, so that its net gets a buffer tree and shift
# paths get hold repair in the same session.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
    # scan_en is 1 throughout this mode
    set_case_analysis 1 [get_ports scan_en]
}

source constraints/fma_slot_common.sdc
