source flow/lib/platform.tcl
source flow/koper_fma/setup.tcl

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top_out $::env(OUT)
set tile_out $::env(TILE_OUT)
set report_dir $::env(FLAT_DIR)
file mkdir $report_dir
set_thread_count $::env(THREADS)

# both levels' final netlists, linked from Liberty alone with the hierarchy kept
foreach lib [concat [kit_libs $corner $layout_vts] [kit_seq_lib $corner RVT] [list $bank_lib]] { read_liberty $lib }
read_verilog $tile_out/final.v
read_verilog $top_out/final.v
link_design -hier $design_top

# constraints of the mode, with the clocks behind their built trees
# FLAT_PERIOD sets another clk period (ctl_clk keeps twice it), to show that a miss is refused.
proc constraints_text {file period} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {$period ne ""} {
        regsub {create_clock -name clk -period \S+} $text "create_clock -name clk -period $period" text
        regsub {create_clock -name ctl_clk -period \S+ -waveform \{0 \S+\}} $text \
            "create_clock -name ctl_clk -period [expr {2 * $period}] -waveform {0 $period}" text
    }
    return $text
}
set period [expr {[info exists ::env(FLAT_PERIOD)] ? $::env(FLAT_PERIOD) : ""}]
set sdc $report_dir/${mode}_$corner.sdc
set channel [open $sdc w]
puts -nonewline $channel [constraints_text constraints/${design_top}_$mode.sdc $period]
close $channel
set ::clock_tree_built 1
read_sdc $sdc
set hook $::env(FLOW_HOOKS)/timing.tcl
if {[file exists $hook]} { source $hook }
set_propagated_clock [all_clocks]

# extracted wires of the top and of each tile copy
read_spef $top_out/final.spef
set tiles [lsort [lmap cell [get_cells -filter "ref_name == $tile_master" *] { get_full_name $cell }]]
if {[llength $tiles] != 8} { error "flat timing: [llength $tiles] tiles, 8 expected" }
foreach tile $tiles { read_spef -path $tile $tile_out/final.spef }

# paths between the spine and the tiles, along the carry chain and between the clocks
set tile_cells [get_cells $tiles]
set outputs [get_pins -of_objects $tile_cells -filter "direction == output && name != cy_out && name !~ scan_*"]
set inputs [get_pins -of_objects $tile_cells -filter "direction == input && name != clk && name != cy_in && name !~ scan_*"]
set groups [list \
    "tile to spine" [list -through $outputs] \
    "spine to tile" [list -through $inputs] \
    "carry chain" [list -through [get_pins -of_objects $tile_cells -filter "name == cy_in"]] \
    "clk to ctl_clk" [list -from [get_clocks clk] -to [get_clocks ctl_clk]] \
    "ctl_clk to clk" [list -from [get_clocks ctl_clk] -to [get_clocks clk]]]

set summary [open $report_dir/${mode}_$corner.txt w]
set paths $report_dir/${mode}_$corner.paths.txt
close [open $paths w]
set failed 0
proc slack_of {path_delay options} {
    set found [find_timing_paths -path_delay $path_delay {*}$options -group_path_count 1]
    if {![llength $found]} { return "" }
    format %.1f [tcl::mathfunc::min {*}[lmap path $found { get_property $path slack }]]
}
# Port budgets count from the mean clock arrival at the top's own registers, which the top's sign-off times;
# flat, that mean takes in the tiles' registers too, so ports are left out here.
set registers [all_registers]
foreach {group options} [concat [list "registers" [list -from $registers -to $registers]] $groups] {
    set setup [slack_of max $options]
    set hold [slack_of min $options]
    set line [format "%-6s %-8s %-14s setup %8s hold %8s" $mode $corner $group \
        [expr {$setup eq "" ? "none" : $setup}] [expr {$hold eq "" ? "none" : $hold}]]
    puts $summary $line
    puts "flat timing: $line"
    if {($setup ne "" && $setup < 0) || ($hold ne "" && $hold < 0)} { set failed 1 }
    set channel [open $paths a]
    puts $channel "== $group"
    close $channel
    report_checks -path_delay min_max {*}$options -group_path_count 3 -endpoint_path_count 1 -digits 1 >> $paths
}
close $summary
if {$failed} { error "flat timing: negative slack in mode $mode at $corner" }
