source flow/lib/common.tcl
source flow/koper_fma/top.tcl

read_kit $place_corners
read_block_views $place_corners
load_stage eco

# every gap in the rows, with plain fillers
# Decap cells are left out: placed among routed wires they can break the spacing to them.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

run_hook fill
save_stage fill
