source flow/lib/common.tcl

# the final layout, with every cell's timing view at the slow corner
read_kit {slow}
if {[llength $hardened_blocks]} { read_block_views {slow} }
load_stage final

# physical-only cells, such as fillers and taps, have no timing view and stay out of the functional netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![llength [get_lib_cells -quiet */[$master getName]]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)

# every cell with its supply pins, for LVS
write_verilog -include_pwr_gnd $::env(HANDOFF_LVS_NETLIST)
