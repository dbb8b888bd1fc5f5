source flow/lib/common.tcl
source flow/koper_fma/top.tcl
source flow/koper_fma/clock.tcl

read_kit $repair_corners
read_block_views $repair_corners
load_stage tree_repair
apply_dont_use
read_constraints func 1
apply_routing_layers

# M4 to M7 carry the spine's long buses with few vias and no cell pins, so they keep a smaller reserve for
# detailed routing than the pin layers below.
set_global_routing_layer_adjustment M4-$max_routing_layer $upper_routing_adjustment

# The router writes no report when nothing overflows, and may leave an earlier route's markers in it.
proc report_overflow {report total} {
    set overflow [dict create Horizontal 0 Vertical 0]
    set gcells [dict create Horizontal 0 Vertical 0]
    if {$total == 0} {
        puts "global route: no overflow"
        return
    }
    if {![file exists $report]} { error "global route: $total tracks over capacity and no report of them" }
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        if {[regexp {violation type: (\w+) congestion} $line -> direction]} { dict incr gcells $direction }
        if {[regexp {congestion:(\d+)} $line -> tracks]} { dict incr overflow $direction $tracks }
    }
    close $channel
    dict for {direction tracks} $overflow {
        puts "global route: [string tolower $direction] overflow $tracks tracks in [dict get $gcells $direction] gcells"
    }
}

# overflow by direction, from the router's report of congested gcells
file delete $out/reports/congestion.rpt $out/reports/congestion.repaired.rpt $out/reports/congestion.rerouted.rpt
set overflow [route_globally -allow_congestion -congestion_report_file $out/reports/congestion.rpt]
report_overflow $out/reports/congestion.rpt $overflow
estimate_parasitics -global_routing
refresh_port_budgets func

# repair on the routes' parasitics
# Repaired cells are legalized and their nets routed again within one incremental session.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
puts "global route: [limit_vt_share SL L $slvt_max_share] SLVT cells of [lindex [vt_count SL] 1]"
detailed_placement
set overflow [route_globally -end_incremental -allow_congestion -congestion_report_file $out/reports/congestion.repaired.rpt]

# The incremental pass routes again only the nets near crowded edges. Where it leaves overflow, every net is
# routed again with the repaired cells in place, which cleared the last crowded edge beside a feeder.
if {$overflow > 0} {
    puts "global route: $overflow tracks over capacity after repair, all nets routed again"
    set overflow [route_globally -allow_congestion -congestion_report_file $out/reports/congestion.rerouted.rpt]
}

# Where that still leaves overflow, M4 to M7 give up their reserve and every net is routed again. The trees
# tried for 1.1 left one or two M2 tracks over beside the first feeder or below slot 2, where no reserve or
# placement change helped, and detailed routing closed two such tracks with no violation.
if {$overflow > 0} {
    puts "global route: $overflow tracks over capacity, all nets routed again without the reserve on M4 to $max_routing_layer"
    set_global_routing_layer_adjustment M4-$max_routing_layer 0.0
    set overflow [route_globally -allow_congestion -congestion_report_file $out/reports/congestion.unreserved.rpt]
}
global_connect

estimate_parasitics -global_routing
refresh_port_budgets func
check_placement -verbose
puts "global route: [check_top_constrained] synchronizer inputs bounded by their maximum delay alone"
puts "global route: overflow after repair $overflow"
set channel [open $out/reports/global_route.overflow.txt w]
puts $channel $overflow
close $channel

run_hook global_route
report_clock_tree global_route
report_stage global_route
report_corners global_route
report_top_paths global_route
save_stage global_route
write_guides $out/global_route.guide
