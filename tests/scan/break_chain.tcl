source flow/lib/common.tcl

read_kit $place_corners
load_stage $::env(SCAN_STAGE)

# one flop of a chain is bypassed: the next flop's SI takes the net that fed it
set chain $::env(BREAK_CHAIN)
set flops {}
set channel [open $::env(SCAN_CHAINS)]
set current -1
while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+)} $line -> current]} continue
    if {$current == $chain && [regexp {^flop (\S+)} $line -> name]} { lappend flops $name }
}
close $channel
set middle [expr {[llength $flops] / 2}]
set block [ord::get_db_block]
set skipped [$block findInst [lindex $flops $middle]]
set next [$block findInst [lindex $flops [expr {$middle + 1}]]]
set feed [[$skipped findITerm SI] getNet]
set si [$next findITerm SI]
$si disconnect
$si connect $feed
puts "broken chain $chain: [$skipped getName] bypassed, [$next getName]/SI on [$feed getName]"
write_verilog $::env(BROKEN_NETLIST)
