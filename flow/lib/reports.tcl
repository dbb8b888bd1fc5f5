proc report_stage {name} {
    global out
    set dir $out/reports
    file mkdir $dir
    set file $dir/$name.timing.txt
    report_worst_slack -max -digits 1 > $file
    report_tns -digits 1 >> $file
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        report_worst_slack -min -digits 1 >> $file
        report_tns -min -digits 1 >> $file
    }
    report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -violators >> $file
    report_design_area >> $file
    report_cell_usage > $dir/$name.cells.txt
}

# latency, skew and slew of the built tree at every corner
proc report_clock_tree {name} {
    global out
    set file $out/reports/$name.clock.txt
    file mkdir [file dirname $file]
    set channel [open $file w]
    set buffers 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} { incr buffers }
    }
    puts $channel "tree cells $buffers"
    close $channel
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
        report_clock_latency -corner $corner -digits 1 >> $file
        report_clock_skew -corner $corner -digits 1 >> $file
        report_clock_skew -hold -corner $corner -digits 1 >> $file
    }
}

# violations in a report of the router's checker
proc route_markers {file} {
    if {![file exists $file]} { return 0 }
    set channel [open $file]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}

# setup and hold at every corner, and the limits, one line each
proc report_corners {name} {
    global out
    set channel [open $out/reports/$name.corners.txt w]
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
        puts $channel [format "%-8s setup %7.1f tns %8.1f hold %7.1f tns %8.1f" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    puts $channel [format "limits   slew %d capacitance %d fanout %d" [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
    puts $channel [format "area     %.1f um2" [stage_area]]
    close $channel
}
