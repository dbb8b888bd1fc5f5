source flow/lib/common.tcl

read_kit $place_corners
load_stage global_place
read_constraints func

puts "spares: [place_spare_sets $spare_clocks $spare_reach $spare_clearance]"
puts "spares: [stitch_scan_chains $scan_chains $out/scan_chains.txt] scan flops in $scan_chains chains"
check_constrained

save_stage spares
