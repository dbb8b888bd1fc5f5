source flow/lib/common.tcl

read_kit $repair_corners
load_stage tree_repair
apply_dont_use
read_constraints func 1
apply_routing_layers

set overflow [route_globally -congestion_report_file $out/reports/global_route.congestion.rpt]
puts "global route: overflow $overflow"
estimate_parasitics -global_routing
refresh_port_budgets func

# repair on the routes' parasitics
# Repaired cells are legalized and their nets routed again within one incremental session.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
puts "global route: [limit_vt_share SL L $slvt_max_share] SLVT cells of [lindex [vt_count SL] 1]"
detailed_placement
set overflow [route_globally -end_incremental -congestion_report_file $out/reports/global_route.repaired.rpt]
global_connect

estimate_parasitics -global_routing
check_placement -verbose
check_constrained
puts "global route: overflow after repair $overflow"
if {$overflow > 0} { error "global route: overflow of $overflow tracks" }

run_hook global_route
report_clock_tree global_route
report_stage global_route
save_stage global_route
write_guides $out/global_route.guide
