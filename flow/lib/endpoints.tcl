source flow/lib/common.tcl

# one mode and corner a session, on the final layout's extracted wires, as sign-off times them
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
read_kit [list $corner]
if {[llength [info procs read_block_views]]} { read_block_views [list $corner] }
load_stage final
read_spef $out/final.spef
read_constraints $mode 1 0

# worst slack of each endpoint, setup and hold
set file $::env(TIMING_ENDPOINTS)
file mkdir [file dirname $file]
set channel [open $file w]
foreach side {max min} check {setup hold} {
    with_output_to_variable text { report_checks -path_delay $side -group_path_count 100 -endpoint_path_count 1 -format end -digits 3 }
    set rows 0
    foreach line [split $text \n] {
        if {[regexp {^(\S+) .*\s(-?\d+\.\d+) \((MET|VIOLATED)\)\s*$} $line -> endpoint slack]} {
            puts $channel "$check\t$endpoint\t$slack"
            incr rows
        }
    }
    if {!$rows} { error "no $check endpoints reported" }
}
close $channel
