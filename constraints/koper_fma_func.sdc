create_clock -name clk -period 937.5 [get_ports clk]

# ctl_clk is divided from clk and rises on every other clk edge, so the two are timed as synchronous
create_clock -name ctl_clk -period 1875 -waveform {0 937.5} [get_ports ctl_clk]

# scan shift off
# The layout flow sets flow_scan_free to leave scan_en free, so that its net gets a buffer tree and shift
# paths get hold repair in the same session.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
    # scan_en is 0 throughout this mode
    set_case_analysis 0 [get_ports scan_en]
}

source constraints/koper_fma_common.sdc
