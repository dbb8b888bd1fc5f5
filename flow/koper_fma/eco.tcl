source flow/lib/common.tcl
source flow/koper_fma/top.tcl

read_kit $repair_corners
read_block_views $repair_corners
load_stage detail_route
apply_dont_use
read_constraints func 1
apply_routing_layers
extract_stage detail_route
foreach corner $repair_corners { read_spef -corner $corner $out/detail_route.spef }
refresh_port_budgets func

# what the routed layout still misses, on extracted wires at both corners
proc misses {} {
    list [format %.1f [worst_slack -max]] [format %.1f [worst_slack -min]] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
}
lassign [misses] setup hold slews loads fanouts
puts "eco: before, setup $setup, hold $hold, slew $slews, capacitance $loads, fanout $fanouts"

# nothing left: the routed database stands as it is
# Hold under 5 ps still gets the repair, because the final corners read the extracted wires of each corner
# apart and found up to 2 ps less than here.
set hold_floor 5.0
if {$setup >= 0 && $hold >= $hold_floor && $slews + $loads + $fanouts == 0} {
    puts "eco: nothing to repair"
    foreach suffix {odb def v} {
        file copy -force $out/detail_route.$suffix $out/eco.$suffix
        file mtime $out/eco.$suffix [clock seconds]
    }
    exit
}

# repair on the routed layout, routing and extracting again after each round
run_hook routed_repair
global_connect
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
refresh_port_budgets func
detailed_route -check_only -output_drc $out/reports/eco.drc.rpt
lassign [misses] setup hold slews loads fanouts
puts "eco: after, setup $setup, hold $hold, slew $slews, capacitance $loads, fanout $fanouts"
puts "eco: [route_markers $out/reports/eco.drc.rpt] violations of the routing rules"
check_placement -verbose
puts "eco: [check_top_constrained] synchronizer inputs bounded by their maximum delay alone"

run_hook eco
save_stage eco
report_stage eco
report_corners eco
report_top_paths eco
