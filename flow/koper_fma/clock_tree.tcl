source flow/lib/common.tcl
source flow/koper_fma/top.tcl
source flow/koper_fma/clock.tcl

read_kit $repair_corners
read_block_views $repair_corners
load_stage detail_place
apply_dont_use
read_constraints func
apply_routing_layers
set_wire_rc -clock -layer $clock_wire_layer

# banks off the tree
# The tree builder would put the banks' clock pins on the tiles' branch, which it times by the tiles' insertion
# delay. They join the tree once it stands.
set detached [detach_bank_clocks]
puts "clock tree: [llength $detached] bank clock pins taken off the tree"

# spare flip-flops off the tree
# Joined to the ports, the spare flip-flops spread over the spine made the tree builder build a level and about
# 300 buffers more, and on one netlist its registers came 51 ps later at SS with 628 more hold buffers than with
# the spares hung afterwards. They join the tree once it stands, like the banks.
set spares [detach_spare_clocks]
puts "clock tree: [llength $spares] spare flip-flops taken off the tree"

# trees from the clk and ctl_clk pins
# Each tile's clock pin is a sink with the insertion delay of its timing view, so the registers inside the
# tiles come out level with the top's own.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr root_only
puts "clock tree: [attach_bank_clocks $detached $bank_clock_buffer] bank clock pins joined to their own buffers"

# trunk buffers to SLVT
# Each buffer that drives further tree buffers (the root, the trunk and the buffer behind each gate) takes the
# SLVT cell of its size, which has the same footprint and about a sixth less delay at SS. The leaf buffers stay
# LVT, since they are most of the tree's cells and of its switching power.
set tree_buffers [concat $clock_buffers $clock_root_buffer]
set trunk {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $tree_buffers} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] in $tree_buffers} {
            lappend trunk $inst
            break
        }
    }
}
foreach inst $trunk {
    $inst swapMaster [[ord::get_db] findMaster [string map {_75t_L _75t_SL} [[$inst getMaster] getName]]]
}
puts "clock tree: [llength $trunk] tree buffers made SLVT"
estimate_parasitics -placement
refresh_port_budgets func

# banks and port capture gates ahead of the registers
set groups {}
foreach driver [bank_clock_drivers] {
    lassign $driver inst pins
    lappend groups [list [$inst findITerm A] $pins $bank_clock_lead $bank_clock_bound]
}
dict for {gate pins} [port_capture_gates $port_capture_inputs] {
    lappend groups [list [[[ord::get_db_block] findInst $gate] findITerm CLK] $pins $port_clock_lead $port_clock_bound]
}
puts [format "clock tree: %d groups hung by arrival, worst %.1f ps off their lead" [llength $groups] \
    [hang_groups $groups $clock_tap_reach slow $clock_tap_rounds]]

puts [format "clock tree: %d spare flip-flops hung by arrival, worst %.1f ps off the registers" [llength $spares] \
    [hang_spare_clocks $spares $spare_clock_reach $spare_clock_wire slow]]

# scan chains in the tree's leaf order
puts "clock tree: [restitch_top_chains $out/scan_chains.txt $out/scan_chains.tree.txt] scan links between clock leaves"
estimate_parasitics -placement
refresh_port_budgets func

# ctl_clk to the latency of the clk registers
puts "clock tree: [balance_control_clock slow $control_delay_buffer] delay buffers at the root of ctl_clk"
detailed_placement
estimate_parasitics -placement

# port budgets from the tree's mean arrival
refresh_port_budgets func
estimate_parasitics -placement
check_placement -verbose
puts "clock tree: [check_top_constrained] synchronizer inputs bounded by their maximum delay alone"

run_hook clock_tree
report_clock_tree clock_tree
report_clock_balance $out/reports/clock_tree.balance.txt
report_stage clock_tree
report_top_paths clock_tree
save_stage clock_tree
