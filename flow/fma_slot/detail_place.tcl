source flow/lib/common.tcl

read_kit $place_corners
load_stage spares
apply_dont_use
set_dont_use *_ASAP7_75t_SL
read_constraints func
apply_routing_layers

# a buffer at every port, kept by later repairs
set_opt_config -keep_port_buffers 1
buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup

# SLVT where LVT misses, within its share
unset_dont_use *_ASAP7_75t_SL
apply_dont_use
repair_timing -setup -sequence vt_swap
puts "detail place: [limit_vt_share SL L $slvt_max_share] SLVT cells of [lindex [vt_count SL] 1]"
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
