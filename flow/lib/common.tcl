source flow/lib/platform.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl
source flow/lib/reports.tcl
source flow/lib/checks.tcl
source flow/lib/vt.tcl

set out $::env(OUT)
set_thread_count $::env(THREADS)

proc read_kit {corners} {
    global layout_vts lef_dir
    foreach lef [kit_lefs $layout_vts] { read_lef $lef }
    # the RTL's clock gate is RVT until the floorplan swaps it
    read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
    if {[llength $corners] > 1} { define_corners {*}$corners }
    foreach corner $corners {
        set libs [concat [kit_libs $corner $layout_vts] [kit_seq_lib $corner RVT]]
        foreach lib $libs {
            if {[llength $corners] > 1} { read_liberty -corner $corner $lib } else { read_liberty $lib }
        }
    }
}

proc apply_dont_use {} {
    global dont_use_always
    set_dont_use [concat $dont_use_always {*_ASAP7_75t_R}]
}

# the flow times scan_en as an input, where sign-off holds it by case analysis
# Once the tree is built, the port budgets count from the registers' mean clock arrival, and clock wires are
# estimated on their own layer.
proc read_constraints {mode {tree_built 0} {scan_free 1}} {
    global design_top platform_dir clock_wire_layer
    set ::flow_scan_free $scan_free
    set ::clock_tree_built $tree_built
    read_port_constraints constraints/${design_top}_${mode}.sdc
    run_hook timing
    source $platform_dir/setRC.tcl
    if {$tree_built} { set_wire_rc -clock -layer $clock_wire_layer }
}

# port budgets again, from the clock arrivals with the parasitics now at hand
proc refresh_port_budgets {mode} {
    global design_top
    set ::clock_tree_built 1
    read_port_constraints constraints/${design_top}_${mode}.sdc
}

# output delays timed as sign-off times them
# The layout tool captures an output delay at its reference pin's early clock arrival for setup and at the late
# one for hold, where sign-off takes the arrival of the check's own side, as it does for an input delay. That
# made every output path read up to 27 ps worse at SS than at sign-off. Each output delay with a reference pin
# is moved by the gap between the two arrivals when the constraints are read: a max delay by the gap at the
# slow corner, a min delay by the gap at the fast corner.
proc reference_gap {clock pin side} {
    set corners [lmap scene [sta::scenes] { $scene name }]
    set options {}
    if {[llength $corners] > 1} {
        set corner [expr {$side eq "max" ? "slow" : "fast"}]
        if {$corner ni $corners} { set corner [lindex $corners [expr {$side eq "max" ? 0 : "end"}]] }
        set options [list -scene $corner]
    }
    with_output_to_variable text [concat report_arrival $options -digits 6 [list $pin]]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} { error "no rising $clock arrival at [get_full_name $pin]" }
    if {![string is double -strict $early] || ![string is double -strict $late]} { return 0.0 }
    expr {$late - $early}
}

proc output_delay_as_signoff {args} {
    set clock ""
    set reference ""
    set sides {}
    set words {}
    set values {}
    for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        switch -- $word {
            -clock { set clock [lindex $args [incr i]]; lappend words $word $clock }
            -reference_pin { set reference [lindex $args [incr i]]; lappend words $word $reference }
            -max - -min { lappend sides [string range $word 1 end] }
            default {
                if {[string match -* $word] && ![string is double -strict $word]} { lappend words $word } else { lappend values $word }
            }
        }
    }
    if {$reference eq "" || [llength $values] != 2} { return [::flow_sdc_set_output_delay {*}$args] }
    lassign $values delay ports
    if {![llength $sides]} { set sides {max min} }
    foreach side $sides {
        set gap [reference_gap [get_name [get_clocks $clock]] $reference $side]
        set moved [expr {$side eq "max" ? $delay - $gap : $delay + $gap}]
        ::flow_sdc_set_output_delay {*}$words -$side $moved $ports
        lappend ::flow_output_delays [list $words $side $moved $ports]
    }
}

# The layout tool also takes back the common part of the clock paths of a launching register and the
# reference pin, which sign-off, with one arrival at the pin, never counts. Each port's delay is moved back
# by what its worst path got.
proc credit_common_clock_paths {} {
    set moves {}
    foreach call $::flow_output_delays {
        lassign $call words side moved ports
        foreach port [get_ports $ports] {
            set ends [sta::find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
            if {![llength $ends]} continue
            set credit [sta::time_sta_ui [[lindex $ends 0] crpr]]
            if {$credit == 0.0} continue
            lappend moves [list $words $side [expr {$side eq "max" ? $moved + $credit : $moved - $credit}] $port]
        }
    }

    # all credits are read before the first delay moves, so that timing is updated once
    foreach move $moves {
        lassign $move words side delay port
        ::set_output_delay {*}$words -$side $delay $port
    }
}

proc read_port_constraints {file} {
    rename ::set_output_delay ::flow_sdc_set_output_delay
    proc ::set_output_delay {args} { output_delay_as_signoff {*}$args }
    set ::flow_output_delays {}
    set failed [catch {read_sdc $file} result options]
    rename ::set_output_delay {}
    rename ::flow_sdc_set_output_delay ::set_output_delay
    if {$failed} { return -options $options $result }
    credit_common_clock_paths
}

# parasitics of a saved stage from the DEF, by the extraction engine that sign-off uses
# The layout tool's own extraction read about 15% more wire capacitance than sign-off's on the tile's final
# layout (median over all nets), which left its paths up to 13 ps slower.
proc extract_stage {name} {
    global out cut_resistance layout_vts lef_dir
    set lefs [concat [kit_lefs $layout_vts] $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef]
    if {[llength [info procs block_lefs]]} { lappend lefs {*}[block_lefs] }
    set ::env(EXTRACT_LEFS) $lefs
    set ::env(EXTRACT_DEF) $out/$name.def
    set ::env(EXTRACT_SPEF) $out/$name.spef
    set ::env(EXTRACT_CUTS) $cut_resistance
    exec {*}$::env(FLOW_EXTRACT) flow/lib/extract.tcl > $out/$name.extract.log 2>@1
}

proc apply_routing_layers {} {
    global min_routing_layer max_routing_layer clock_min_layer routing_adjustment
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
}

proc load_stage {name} {
    global out
    read_db $out/$name.odb
}

proc save_stage {name} {
    global out
    file mkdir $out
    write_db $out/$name.odb
    write_def $out/$name.def
    write_verilog $out/$name.v
}

proc run_hook {name} {
    set file $::env(FLOW_HOOKS)/$name.tcl
    if {[file exists $file]} { source $file }
}

proc stage_area {} {
    set area 0.0
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE"} { set area [expr {$area + [$master getWidth] * [$master getHeight]}] }
    }
    set dbu [$block getDbUnitsPerMicron]
    return [expr {$area / double($dbu * $dbu)}]
}

# global route that returns the overflow of its congestion table
proc route_globally {args} {
    tee -variable text [concat global_route -verbose $args]
    if {![regexp {\nTotal\s+\d+\s+\d+\s+\S+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $text -> horizontal vertical total]} {
        error "global route printed no congestion table"
    }
    return $total
}
