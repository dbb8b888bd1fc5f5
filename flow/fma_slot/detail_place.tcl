source flow/lib/common.tcl

read_kit $place_corners
load_stage global_place
apply_dont_use
set_dont_use *_ASAP7_75t_SL
read_constraints func
apply_routing_layers

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
global_connect

check_placement -verbose
check_macros
check_supplies
check_constrained

run_hook detail_place
estimate_parasitics -placement
report_stage detail_place
save_stage detail_place
