source flow/lib/platform.tcl
source flow/$::env(LEVEL)/setup.tcl

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_DIR)

# The kit's cell libraries warn of timing groups from output ports, which sign-off ignores too.
suppress_msg 1212

# the hand-off views alone: the kit's cells, the blocks' and macros' views, netlist, parasitics, constraints
foreach lib [concat [kit_libs $corner $layout_vts] [kit_seq_lib $corner RVT]] { read_liberty $lib }
foreach block $hardened_blocks { read_liberty $views/$block/${block}_$corner.lib }
if {[info exists macros]} { foreach macro $macros { read_liberty [macro_lib $macro] } }
read_verilog $views/$design_top/$design_top.v
link_design $design_top
read_spef $views/$design_top/${design_top}_$corner.spef

set sdc $views/$design_top/${design_top}_${mode}_$corner.sdc
set channel [open $sdc]
set commands 0
set command ""
foreach line [split [read $channel] \n] {
    append command $line \n
    if {[string index $line end] eq "\\" || ![info complete $command]} continue
    if {[regexp {^\s*[^#\s]} $command]} { incr commands }
    set command ""
}
close $channel
read_sdc $sdc
puts "sdc check: $commands commands read from [file tail $sdc]"
