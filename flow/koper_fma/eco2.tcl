source flow/lib/common.tcl
source flow/koper_fma/top.tcl
source flow/eco.tcl

read_kit $repair_corners
read_block_views $repair_corners
read_db $::env(ECO_START)
apply_dont_use
read_constraints func 1
apply_routing_layers

# the clk domain's reset synchronizer and the two loads of its output that stay on it
set sync_flop [eco_register {u_clk_reset_sync.stage[1]}]
set early_n [eco_pin_net $sync_flop QN]
set ctl_copy [eco_register rst_in_ctl]

# a load of the synchronizer's output is a scan link when it reaches scan inputs alone, through buffers
proc scan_link {iterm} {
    if {[[$iterm getMTerm] getName] eq "SI"} { return 1 }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
    foreach load [[eco_pin_net $inst Y] getITerms] {
        if {[$load isInputSignal] && ![scan_link $load]} { return 0 }
    }
    return 1
}

set tree_roots {}
foreach iterm [$early_n getITerms] {
    if {![$iterm isInputSignal] || [scan_link $iterm]} continue
    lappend tree_roots $iterm
}
if {[llength $tree_roots] != 1} { error "eco2: [llength $tree_roots] reset tree roots on [$early_n getName]" }
set tree_root [lindex $tree_roots 0]
set root_cell [$tree_root getInst]
set root_pin [[$tree_root getMTerm] getName]
puts "eco2: reset tree root [$root_cell getName]/$root_pin on [$early_n getName]"

# the slave's copy must hang on that tree, since it moves to the early reset
set copy_net [eco_pin_net $ctl_copy D]
if {[eco_cone $copy_net] ne [list [regsub {\$.*} [string map {\\ ""} [$sync_flop getName]] ""]]} {
    error "eco2: [$ctl_copy getName]/D is not fed by the synchronizer alone"
}

global_route -start_incremental

# the two delay flip-flops, the second beside the tree root and the first beside the synchronizer
# The flip-flops have an inverted output only, so each takes its data through an inverter and keeps the RTL's
# polarity.
set root_place [eco_centre $root_cell]
set second [eco_take_spare flop $root_place clk]
set first [eco_take_spare flop [eco_centre $sync_flop] clk]
set early_invert [eco_take_spare inv_\\d [eco_centre $sync_flop]]
set middle_invert [eco_take_spare inv_\\d [eco_centre $second]]

eco_connect $early_invert A $early_n
set early [eco_new_net eco2_rst_early]
eco_connect $early_invert Y $early
eco_connect $first D $early
eco_connect $ctl_copy D $early

eco_connect $middle_invert A [eco_pin_net $first QN]
set delayed [eco_new_net eco2_rst_delay0]
eco_connect $middle_invert Y $delayed
eco_connect $second D $delayed

eco_connect $root_cell $root_pin [eco_pin_net $second QN]

puts "eco2: [llength $eco_taken] spare cells taken ([join $eco_taken {, }])"
puts "eco2: [llength $eco_touched] nets changed, [eco_clear_wires] of them had wires"
global_route -end_incremental

file mkdir $out/reports
detailed_route -output_drc $out/reports/eco2.drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
puts "eco2: [route_markers $out/reports/eco2.drc.rpt] violations of the routing rules"
puts "eco2: [check_antennas -report_file $out/reports/antenna.eco2.txt] nets over the antenna ratios"

save_stage eco2

# spares used by this change and the ones before it
set used $eco_taken
set base_spares [glob -nocomplain [file dirname $::env(ECO_START)]/eco*.spares.txt]
foreach file $base_spares {
    set channel [open $file]
    lappend used {*}[split [string trim [read $channel]] \n]
    close $channel
}
foreach {suffix names} [list nets $eco_touched spares $used] {
    set channel [open $out/eco2.$suffix.txt w]
    puts $channel [join [lsort -unique $names] \n]
    close $channel
}
foreach file [glob [file dirname $::env(ECO_START)]/scan_chains*.txt] { file copy -force $file $out }

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
refresh_port_budgets func
report_stage eco2
report_corners eco2
report_top_paths eco2

# the new paths against the hold margin, and the reset tree's worst setup path
# Hold repair would take the spare buffers, so the stage stops where a new path needs it.
set hold_floor [expr {[info exists ::env(ECO_HOLD_FLOOR)] ? $::env(ECO_HOLD_FLOOR) : $hold_margin}]
set short {}
foreach inst [list $first $second $ctl_copy] {
    set pin [get_pins [$inst getName]/D]
    foreach corner $repair_corners {
        set hold [get_property [find_timing_paths -to $pin -path_delay min -corner $corner] slack]
        set setup [get_property [find_timing_paths -to $pin -path_delay max -corner $corner] slack]
        puts [format "eco2: %s/D at %s, setup %.1f, hold %.1f" [$inst getName] $corner $setup $hold]
        if {$hold < $hold_floor} { lappend short "[$inst getName]/D $corner" }
    }
}
foreach corner $repair_corners {
    set path [find_timing_paths -from [get_pins [$second getName]/CLK] -path_delay max -corner $corner]
    puts [format "eco2: reset tree from [$second getName] at %s, setup %.1f to %s" $corner \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
if {[llength $short]} { error "eco2: hold under $hold_floor ps on [join $short {, }]" }
