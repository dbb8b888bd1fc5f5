source flow/lib/common.tcl
source flow/koper_fma/top.tcl
source flow/koper_fma/clock.tcl

read_kit $final_corners
read_block_views $final_corners
load_stage [expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "fill"}]
apply_dont_use
read_constraints func 1
apply_routing_layers

detailed_route -check_only -output_drc $out/reports/final.drc.rpt
puts "final: [route_markers $out/reports/final.drc.rpt] violations of the routing rules"
puts "final: [check_antennas -report_file $out/reports/antenna.final.txt] nets over the antenna ratios"
check_placement -verbose
check_macros
check_supplies
puts "final: [check_top_constrained] synchronizer inputs bounded by their maximum delay alone"

# the database goes out before extraction
run_hook final
save_stage final
write_sdc -map_hpins $out/final.sdc

# extracted parasitics, read for each corner
extract_stage final
foreach corner $final_corners { read_spef -corner $corner $out/final.spef }
refresh_port_budgets func
report_clock_tree final
report_clock_balance $out/reports/final.balance.txt
report_stage final
report_corners final
report_top_paths final
