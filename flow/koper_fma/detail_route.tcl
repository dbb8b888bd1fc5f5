source flow/lib/common.tcl
source flow/koper_fma/top.tcl
source flow/koper_fma/clock.tcl

read_kit $repair_corners
read_block_views $repair_corners
load_stage antenna
apply_dont_use
read_constraints func 1
apply_routing_layers

detailed_route -output_drc $out/reports/detail_route.drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
set markers [route_markers $out/reports/detail_route.drc.rpt]
puts "detail route: $markers violations of the routing rules"
puts "detail route: [check_antennas -report_file $out/reports/antenna.detail_route.txt] nets over the antenna ratios"

# the database goes out before extraction, which drops the router's patches
run_hook detail_route
save_stage detail_route

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
refresh_port_budgets func
report_clock_tree detail_route
report_stage detail_route
report_corners detail_route
report_top_paths detail_route
