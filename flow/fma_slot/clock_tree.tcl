source flow/lib/common.tcl

read_kit $repair_corners
load_stage detail_place
apply_dont_use
read_constraints func
apply_routing_layers
set_wire_rc -clock -layer $clock_wire_layer

# tree from the clk pin
# The gated branches behind the clock gates are balanced with the free ones, within the skew bound.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr root_only
estimate_parasitics -placement
detailed_placement

# port budgets from the tree's mean arrival
refresh_port_budgets func
estimate_parasitics -placement
check_placement -verbose
check_constrained

run_hook clock_tree
report_clock_tree clock_tree
report_stage clock_tree
save_stage clock_tree
