source flow/lib/common.tcl
source flow/koper_fma/top.tcl

read_kit $repair_corners
read_block_views $repair_corners
load_stage global_route
apply_dont_use
read_constraints func 1
apply_routing_layers

# detailed routing starts only from global routes within the overflow allowed
set channel [open $out/reports/global_route.overflow.txt]
set overflow [string trim [read $channel]]
close $channel
if {$overflow > $route_overflow_allowed} { error "antenna: global routes overflow by $overflow tracks" }
puts "antenna: global routes overflow by $overflow tracks, $route_overflow_allowed allowed"

# nets over the technology's antenna ratios, on the global routes
# The kit has no diode cell, so violations are mended with metal bridges alone.
set violations [check_antennas -report_file $out/reports/antenna.global_route.txt]
if {$violations > 0} {
    repair_antennas -jumper_only
    set violations [check_antennas -report_file $out/reports/antenna.repaired.txt]
}
puts "antenna: $violations nets over the antenna ratios"
if {$violations > 0} { error "antenna: $violations nets still over the antenna ratios" }

run_hook antenna
save_stage antenna
