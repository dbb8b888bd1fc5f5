source flow/lib/platform.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl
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
proc read_constraints {mode {tree_built 0}} {
    global design_top platform_dir clock_wire_layer
    set ::flow_scan_free 1
    set ::clock_tree_built $tree_built
    read_sdc constraints/${design_top}_${mode}.sdc
    source $platform_dir/setRC.tcl
    if {$tree_built} { set_wire_rc -clock -layer $clock_wire_layer }
}

# port budgets again, from the clock arrivals with the parasitics now at hand
proc refresh_port_budgets {mode} {
    global design_top
    set ::clock_tree_built 1
    read_sdc constraints/${design_top}_${mode}.sdc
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
