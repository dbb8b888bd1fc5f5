source flow/lib/common.tcl
source flow/koper_fma/top.tcl
source flow/koper_fma/clock.tcl

read_kit $repair_corners
read_block_views $repair_corners
load_stage clock_tree
apply_dont_use
read_constraints func 1
apply_routing_layers
estimate_parasitics -placement
refresh_port_budgets func

# setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
puts "tree repair: [limit_vt_share SL L $slvt_max_share] SLVT cells of [lindex [vt_count SL] 1]"
detailed_placement
global_connect

estimate_parasitics -placement
check_placement -verbose
check_supplies
puts "tree repair: [check_top_constrained] synchronizer inputs bounded by their maximum delay alone"

run_hook tree_repair
report_clock_tree tree_repair
report_clock_balance $out/reports/tree_repair.balance.txt
report_stage tree_repair
report_corners tree_repair
report_top_paths tree_repair
save_stage tree_repair
