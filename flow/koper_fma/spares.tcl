source flow/lib/common.tcl
source flow/koper_fma/top.tcl

read_kit $place_corners
read_block_views $place_corners
load_stage global_place
read_constraints func

puts "spares: [place_spare_sets $spare_clocks $spare_reach $spare_clearance]"
puts "spares: [stitch_top_chains $out/scan_chains.txt] scan flops in $scan_chains chains"
puts "spares: [check_top_constrained] synchronizer inputs bounded by their maximum delay alone"

save_stage spares
