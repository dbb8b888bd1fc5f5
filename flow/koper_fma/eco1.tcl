source flow/lib/common.tcl
source flow/koper_fma/top.tcl
source flow/eco.tcl

read_kit $repair_corners
read_block_views $repair_corners
read_db $::env(ECO_START)
apply_dont_use
read_constraints func 1
apply_routing_layers

# nets of the released layout that the change taps
# Each is refused unless the registers behind it are those of its meaning. The equivalence proof against the
# resynthesized RTL judges the function.
set write_error_n [eco_tap _049517_ {u_debug.status_write u_debug.access_address*}]
set timeout_state [eco_tap _052112_ {u_debug.access_state*}]
set not_issued [eco_tap _051883_ {u_debug.bank_write u_debug.bank_proc u_proc*_decode.debug_read_issued u_proc*_writeback.debug_write_issued}]
set reset_n [eco_tap net43098 {u_clk_reset_sync.*}]
set error_select [eco_tap _025273_ {u_debug.access_address*}]
set id_select [eco_tap _025283_ {u_debug.access_address*}]
set id_select_n [eco_tap _025284_ {u_debug.access_address*}]
set write_bit_n [eco_pin_net [eco_register {u_debug.bank_data[10]}] QN]
set ctl_reset_n [eco_pin_net [eco_register ctl_rst_in_clk] QN]

set read_data_0 [eco_register {u_status.read_data[0]}]
set read_data_1 [eco_register {u_status.read_data[1]}]
set read_data_10 [eco_register {u_status.read_data[10]}]
set error_9 [eco_register {u_status.error_sticky[9]}]

global_route -start_incremental

# connections longer than this are relayed through a spare buffer
set relay_reach 90

# ERROR bit 10, sticky and cleared by writing 1
# The flip-flop has only an inverted output. Its next state is (q and not clear) or the timeout, forced low by
# the reset, with the timeout qualified by the control reset as the debug slave's response is.
set place [eco_centre $error_9]
set flop [eco_take_spare flop $place clk]
set invert [eco_take_spare inv_\\d $place]
set clear_n [eco_take_spare or2 $place]
set hold_or_set [eco_take_spare ao22 $place]
set reset_gate [eco_take_spare and2 $place]
set timeout_gate [eco_take_spare and2 [eco_centre [eco_driver $timeout_state]]]

eco_connect $invert A [eco_pin_net $flop QN]
set error_q [eco_new_net eco1_error10]
eco_connect $invert Y $error_q

eco_join $clear_n A $write_error_n $relay_reach
eco_join $clear_n B $write_bit_n $relay_reach
set clear_n_net [eco_new_net eco1_error10_clear_n]
eco_connect $clear_n Y $clear_n_net

eco_join $timeout_gate A $timeout_state $relay_reach
eco_join $timeout_gate B $not_issued $relay_reach
set timeout [eco_new_net eco1_bank_timeout]
eco_connect $timeout_gate Y $timeout

eco_connect $hold_or_set A1 $error_q
eco_connect $hold_or_set A2 $clear_n_net
eco_join $hold_or_set B1 $timeout $relay_reach
eco_join $hold_or_set B2 $ctl_reset_n $relay_reach
set next [eco_new_net eco1_error10_held]
eco_connect $hold_or_set Y $next

eco_connect $reset_gate A $next
eco_join $reset_gate B $reset_n $relay_reach
set next_reset [eco_new_net eco1_error10_next]
eco_connect $reset_gate Y $next_reset
eco_connect $flop D $next_reset

# ERROR bit 10 read
set read_gate [eco_take_spare ao21 [eco_centre $read_data_10]]
set read_old [eco_pin_net $read_data_10 D]
eco_join $read_gate A1 $error_select $relay_reach
eco_connect $read_gate A2 $error_q
eco_connect $read_gate B $read_old
set read_new [eco_new_net eco1_read10]
eco_connect $read_gate Y $read_new
eco_connect $read_data_10 D $read_new

# ID 0x4B460002: bit 0 turns to 0, bit 1 to 1
set id_low [eco_take_spare and2 [eco_centre $read_data_0]]
set read_old [eco_pin_net $read_data_0 D]
eco_connect $id_low A $read_old
eco_join $id_low B $id_select_n $relay_reach
set read_new [eco_new_net eco1_read0]
eco_connect $id_low Y $read_new
eco_connect $read_data_0 D $read_new

set id_high [eco_take_spare or2 [eco_centre $read_data_1]]
set read_old [eco_pin_net $read_data_1 D]
eco_connect $id_high A $read_old
eco_join $id_high B $id_select $relay_reach
set read_new [eco_new_net eco1_read1]
eco_connect $id_high Y $read_new
eco_connect $read_data_1 D $read_new

puts "eco1: [llength $eco_taken] spare cells taken ([join $eco_taken {, }])"
puts "eco1: [llength $eco_touched] nets changed, [eco_clear_wires] of them had wires"
global_route -end_incremental

file mkdir $out/reports
detailed_route -output_drc $out/reports/eco1.drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
puts "eco1: [route_markers $out/reports/eco1.drc.rpt] violations of the routing rules"
puts "eco1: [check_antennas -report_file $out/reports/antenna.eco1.txt] nets over the antenna ratios"

save_stage eco1
foreach {suffix names} [list nets $eco_touched spares $eco_taken] {
    set channel [open $out/eco1.$suffix.txt w]
    puts $channel [join [lsort $names] \n]
    close $channel
}
# the change leaves the scan chains as they were
foreach file [glob [file dirname $::env(ECO_START)]/scan_chains*.txt] { file copy -force $file $out }

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
refresh_port_budgets func
report_stage eco1
report_corners eco1
report_top_paths eco1

# the new paths against the hold margin
# Hold repair would take the spare buffers, so the stage stops where a new path needs it.
set hold_floor [expr {[info exists ::env(ECO_HOLD_FLOOR)] ? $::env(ECO_HOLD_FLOOR) : $hold_margin}]
set short {}
foreach inst [list $flop $read_data_10 $read_data_0 $read_data_1] {
    set pin [get_pins [$inst getName]/D]
    foreach corner $repair_corners {
        set hold [get_property [find_timing_paths -to $pin -path_delay min -corner $corner] slack]
        set setup [get_property [find_timing_paths -to $pin -path_delay max -corner $corner] slack]
        puts [format "eco1: %s/D at %s, setup %.1f, hold %.1f" [$inst getName] $corner $setup $hold]
        if {$hold < $hold_floor} { lappend short "[$inst getName]/D $corner" }
    }
}
if {[llength $short]} { error "eco1: hold under $hold_floor ps on [join $short {, }]" }
