proc report_stage {name} {
    global out
    set dir $out/reports
    file mkdir $dir
    set file $dir/$name.timing.txt
    report_worst_slack -max -digits 1 > $file
    report_tns -digits 1 >> $file
    report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -violators >> $file
    report_design_area >> $file
    report_cell_usage > $dir/$name.cells.txt
}
