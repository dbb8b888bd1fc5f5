source flow/lib/common.tcl
source flow/koper_fma/top.tcl

read_kit $place_corners
read_block_views $place_corners
load_stage grid
apply_dont_use
set_dont_use *_ASAP7_75t_SL
read_constraints func
apply_routing_layers

# The paths between the spine and the tiles are timed through the tiles' slow view, so the placer pulls
# the spine's registers towards the tile pins that their paths reach. Its own repair passes run while the
# cells are still spread far apart, and there they buffered about 23,000 nets for wires that legal places
# no longer have, so the netlist is left to the repairs after placement.
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0

run_hook global_place
report_stage global_place
report_top_paths global_place
save_stage global_place
