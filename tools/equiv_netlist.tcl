source flow/lib/common.tcl

read_kit $place_corners
load_stage $::env(EQUIV_STAGE)

# scan outputs off the candidate, as off the reference
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${scan_out_port}(\\\[\\d+\\\])?\$" [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog -remove_cells [list $tap_cell] $::env(EQUIV_NETLIST)
