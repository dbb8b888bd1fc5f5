source flow/lib/common.tcl
source flow/koper_fma/top.tcl

read_kit $place_corners
read_block_views $place_corners
load_stage detail_place
apply_dont_use
read_constraints func
apply_routing_layers

# The route may end with overflow here, because its congestion figures and map are what this stage is for.
global_route -allow_congestion -congestion_report_file $out/reports/congestion.rpt -verbose
estimate_parasitics -global_routing

# overflow by direction, from the router's report of congested gcells
set overflow [dict create Horizontal 0 Vertical 0]
set gcells [dict create Horizontal 0 Vertical 0]
set channel [open $out/reports/congestion.rpt]
foreach line [split [read $channel] \n] {
    if {[regexp {violation type: (\w+) congestion} $line -> direction]} { dict incr gcells $direction }
    if {[regexp {congestion:(\d+)} $line -> tracks]} { dict incr overflow $direction $tracks }
}
close $channel
dict for {direction tracks} $overflow {
    puts "global_route: [string tolower $direction] overflow $tracks tracks in [dict get $gcells $direction] gcells"
}

run_hook global_route
report_stage global_route
report_top_paths global_route
save_stage global_route
