source flow/lib/platform.tcl
source flow/$::env(LEVEL)/setup.tcl

set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(THREADS)

# libraries
# The slow corner's LVT cells come first and set the units. The RVT sequential library is read only for the
# clock gate that the RTL instantiates, and macros come last.
set libs [kit_libs slow $synth_vts]
lappend libs [kit_seq_lib slow RVT]
if {[info exists macros]} { foreach macro $macros { lappend libs [macro_lib $macro] } }
foreach lib $libs { read_liberty $lib }
set_dont_use [concat $dont_use_always {*_ASAP7_75t_R}]
set_tie_cells -per_port -high [lrange $tie_cells 0 1] -low [lrange $tie_cells 2 3]

# registers as written
# Constant and equal registers stay, so that the netlist pairs one to one with the RTL for the equivalence
# and sign-off checks.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# sources
set_reset_inputs $reset_ports
set read_options [list -top $::env(SYNTH_TOP)]
foreach box $hardened_blocks { lappend read_options -blackbox $box }
foreach dir $::env(SYNTH_INCLUDES) { lappend read_options -include $dir }
read_rtl {*}$read_options {*}$::env(SYNTH_FILES)
link_design

# clock gates as instantiated
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages
write_netlist $out/netlist.v
write_register_record $out/registers.txt

report_cell_usage > $out/cell_usage.txt
report_design_area > $out/area.txt
report_checks -path_count 20 -group_path_count 20 > $out/paths.txt
report_wns > $out/wns.txt
report_tns > $out/tns.txt
report_results > $out/results.txt
