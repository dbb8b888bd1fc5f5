source flow/lib/common.tcl

read_kit $place_corners
load_stage grid
apply_dont_use
set_dont_use *_ASAP7_75t_SL
read_constraints func
apply_routing_layers

global_placement -timing_driven -density $place_density

run_hook global_place
report_stage global_place
save_stage global_place
