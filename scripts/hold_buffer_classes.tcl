source flow/lib/platform.tcl
source flow/koper_fma/setup.tcl

set step $::env(HOLD_STEP)
set dir $::env(HOLD_DIR)
set records $dir/hold_chains.txt
file mkdir $dir

# classes in the order of the table, each with the mode of its paths
# Ports carry both modes, and a port held constant in both has no hold check at all.
set classes {
    scan_top   shift "scan links in the top"
    scan_tile  shift "scan links, top and tiles"
    bank_out   func  "bank outputs"
    bank_in    func  "bank inputs"
    tile_spine func  "tiles and spine"
    top        func  "other paths in the top"
    ports      func  "ports"
}
set modes {func shift untimed}

# names that the hold repair gives its buffers
set hold_name {^hold\d+$}

proc require {args} {
    foreach file $args {
        if {![file exists $file] || [file size $file] == 0} {
            puts "hold classes: missing $file"
            exit 1
        }
    }
}

proc read_list_file {file} {
    set channel [open $file]
    set lines [lmap line [split [string trim [read $channel]] \n] { if {$line eq ""} continue; set line }]
    close $channel
    return $lines
}

proc slack_file {mode corner} { return $::dir/hold_slacks_${mode}_$corner.txt }

# table of the classes from the chain records and each mode's slacks at both corners
if {$step eq "table"} {
    require $records
    set chains {}
    set total ""
    foreach line [read_list_file $records] {
        if {[lindex $line 0] eq "total"} { lassign $line - total chain_total; continue }
        dict set chains [lindex $line 1] [lrange $line 2 end]
    }
    if {$total eq "" || ![dict size $chains]} { puts "hold classes: no chains in $records"; exit 1 }

    set slacks {}
    foreach mode {func shift} {
        foreach corner {fast slow} {
            require [slack_file $mode $corner]
            foreach line [read_list_file [slack_file $mode $corner]] {
                if {[lindex $line 0] eq "total"} {
                    if {[lindex $line 1] != $total} {
                        puts "hold classes: $mode $corner session found [lindex $line 1] hold buffers, classes $total"
                        exit 1
                    }
                    continue
                }
                lassign $line first slack skew derated
                dict set slacks $first $corner [list $slack $skew $derated]
            }
        }
    }

    # sums by class and mode
    proc field {row key default} { expr {[dict exists $row $key] ? [dict get $row $key] : $default} }
    set rows {}
    set buffers_counted 0
    set faults 0
    dict for {first record} $chains {
        lassign $record buffers area net class mode
        set key [list $class $mode]
        dict update rows $key row {
            dict incr row chains
            dict incr row buffers $buffers
            dict set row area [expr {[field $row area 0.0] + $area}]
            dict set row nets $net 1
        }
        incr buffers_counted $buffers
        if {$mode eq "untimed"} continue
        if {![dict exists $slacks $first fast] || ![dict exists $slacks $first slow]} {
            puts "hold classes: chain $first ($class, $mode) was not timed at both corners"
            incr faults
            continue
        }
        lassign [dict get $slacks $first fast] fast skew derated
        lassign [dict get $slacks $first slow] slow
        dict update rows $key row {
            dict lappend row fast $fast
            dict lappend row slow $slow
            if {$fast <= $slow} { dict incr row at_fast }
            if {$skew ne "-"} {
                dict lappend row skew $skew
                dict lappend row derated $derated
            }
        }
    }
    if {$faults} { exit 1 }

    proc worst {values} { expr {[llength $values] ? [format %.1f [tcl::mathfunc::min {*}$values]] : "-"} }
    proc median {values} {
        if {![llength $values]} { return "-" }
        format %.1f [lindex [lsort -real $values] [expr {[llength $values] / 2}]]
    }
    set table $dir/hold_classes.txt
    set channel [open $table w]
    set format "%-27s %-7s %5s %7s %8s %7s %7s %11s %7s %10s"
    puts $channel [format $format class mode nets buffers "area um2" "hold FF" "hold SS" "binds at FF" "skew FF" "derated FF"]
    set sum_chains 0
    set sum_buffers 0
    set sum_area 0.0
    foreach {class natural label} $classes {
        foreach mode $modes {
            set key [list $class $mode]
            if {![dict exists $rows $key]} {
                if {$mode ne $natural} continue
                puts $channel [format $format $label $mode 0 0 0.0 - - - - -]
                continue
            }
            set row [dict get $rows $key]
            set chains_in_row [dict get $row chains]
            set timed [llength [field $row fast {}]]
            puts $channel [format $format $label $mode [dict size [dict get $row nets]] [dict get $row buffers] \
                [format %.1f [dict get $row area]] [worst [field $row fast {}]] [worst [field $row slow {}]] \
                [expr {$timed ? "[field $row at_fast 0] of $timed" : "-"}] [median [field $row skew {}]] [median [field $row derated {}]]]
            incr sum_chains $chains_in_row
            incr sum_buffers [dict get $row buffers]
            set sum_area [expr {$sum_area + [dict get $row area]}]
        }
    }
    set all_nets {}
    dict for {key row} $rows { set all_nets [dict merge $all_nets [dict get $row nets]] }
    puts $channel [format $format total "" [dict size $all_nets] $sum_buffers [format %.1f $sum_area] "" "" "" "" ""]
    close $channel

    # each class by register groups, with bit and processor numbers left out
    set groups {}
    dict for {first record} $chains {
        lassign $record buffers - - class mode start end
        set names [lmap name [list $start $end] {
            regsub -all {\[\d+\]} [regsub {u_proc\d} [regsub {(\$_\w+)?/[^/]*$} $name ""] u_procN] {[]}
        }]
        if {![dict exists $groups [list $class $mode]]} { dict set groups [list $class $mode] {} }
        dict update groups [list $class $mode] row {
            dict update row $names group {
                dict incr group chains
                dict incr group buffers $buffers
                if {[dict exists $slacks $first fast] && [lindex [dict get $slacks $first fast] 1] ne "-"} {
                    dict lappend group skew [lindex [dict get $slacks $first fast] 1]
                    dict lappend group derated [lindex [dict get $slacks $first fast] 2]
                }
            }
        }
    }
    set channel [open $dir/hold_groups.txt w]
    set group_format "%6s %7s %7s %10s  %s"
    foreach {class natural label} $classes {
        foreach mode $modes {
            if {![dict exists $groups [list $class $mode]]} continue
            set row [dict get $groups [list $class $mode]]
            puts $channel "== $label, $mode"
            puts $channel [format $group_format chains buffers "skew FF" "derated FF" "launching to capturing registers"]
            set ranked [lsort -integer -decreasing -index 1 [lmap {names group} $row { list $names [dict get $group buffers] }]]
            foreach item [lrange $ranked 0 5] {
                set group [dict get $row [lindex $item 0]]
                puts $channel [format $group_format [dict get $group chains] [dict get $group buffers] \
                    [median [field $group skew {}]] [median [field $group derated {}]] [join [lindex $item 0] " to "]]
            }
        }
    }
    close $channel

    if {$sum_buffers != $total || $buffers_counted != $total || $sum_chains != $chain_total} {
        puts "hold classes: classes hold $sum_buffers buffers in $sum_chains chains, the layout $total in $chain_total"
        exit 1
    }
    exit 0
}

# one mode and one corner in this session, with the final layout's extracted wires
set mode $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)
set odb $::env(HOLD_ODB)
set spef $::env(HOLD_SPEF)
set sdc constraints/${design_top}_$mode.sdc
require $odb $spef $sdc
if {$step eq "classify"} {
    require $::env(HOLD_TOP_CHAINS) $::env(HOLD_TILE_CHAINS)
} else {
    require $records
}
set libs [concat [kit_libs $corner $layout_vts] [kit_seq_lib $corner RVT] [block_libs $corner]]
require {*}$libs
foreach lib $libs { read_liberty $lib }
read_db $odb
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
# the constraints' port loads take effect once the wires are read again
read_spef $spef

# chains of hold buffers, each from the first buffer behind a driver of another kind
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}
proc is_hold {inst} { regexp $::hold_name [$inst getName] }
proc chain_of {inst} {
    set found [list $inst]
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [is_hold [$iterm getInst]]} { lappend found {*}[chain_of [$iterm getInst]] }
    }
    return $found
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set total 0
set firsts {}
set unread {}
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    incr total
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
        lappend unread "[$inst getName]: no buffer of [[$inst getMaster] getName] with both pins connected"
        continue
    }
    set driver [net_driver [$input getNet]]
    if {$driver eq "" || ![is_hold [$driver getInst]]} { lappend firsts $inst }
}
if {!$total} {
    puts "hold classes: no instance of $odb matches $hold_name"
    exit 1
}

proc clock_pin_of {pin} {
    set clocks [get_pins -of_objects [get_property $pin instance] -filter "is_register_clock == 1"]
    if {[llength $clocks] != 1} { return "" }
    get_full_name $clocks
}
# hold slack of a capturing pin or output port, which this mode must time
proc endpoint_slack {name} {
    set object [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
    set slack [get_property $object slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        puts "hold classes: $name has no hold check in mode $::mode at $::corner"
        exit 1
    }
    format %.1f $slack
}
# drivers of a clock pin's tree, from the pin up to the port
proc clock_drivers {name} {
    set at [string last / $name]
    set iterm [[$::block findInst [string range $name 0 [expr {$at - 1}]]] findITerm [string range $name [expr {$at + 1}] end]]
    set drivers {}
    while {[llength $drivers] < 64} {
        set driver [net_driver [$iterm getNet]]
        if {$driver eq ""} break
        set inst [$driver getInst]
        lappend drivers "[string map {\\ {}} [$inst getName]]/[[$driver getMTerm] getName]"
        set iterm [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        if {$iterm eq "NULL"} break
    }
    return $drivers
}

# skew of a hold check: the registers' mean clock arrivals apart, and the check's own window, the latest
# capturing edge less the earliest launching one and the pessimism of their common path
proc hold_skews {launch capture} {
    if {$launch eq "" || $capture eq ""} { return {- -} }
    set launch_pin [get_pins $launch]
    set capture_pin [get_pins $capture]
    set early [get_property $launch_pin arrival_min_rise]
    set late [get_property $capture_pin arrival_max_rise]
    set skew [expr {($late + [get_property $capture_pin arrival_min_rise] - $early - [get_property $launch_pin arrival_max_rise]) / 2}]
    set common 0.0
    set capture_drivers [clock_drivers $capture]
    foreach driver [clock_drivers $launch] {
        if {$driver ni $capture_drivers} continue
        set pin [get_pins $driver]
        set common [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}]
        break
    }
    list [format %.1f $skew] [format %.1f [expr {$late - $early - $common}]]
}

# time the recorded capturing endpoints of this mode's chains
if {$step eq "time"} {
    set channel [open [slack_file $mode $corner] w]
    puts $channel [list total $total]
    set known {}
    foreach inst $firsts { dict set known [$inst getName] 1 }
    set chains 0
    foreach line [read_list_file $records] {
        if {[lindex $line 0] ne "chain"} continue
        lassign $line - first buffers area net class chain_mode start end launch capture
        if {$chain_mode ne $mode} continue
        if {![dict exists $known $first]} {
            puts "hold classes: chain $first of the records is not in $odb"
            exit 1
        }
        puts $channel [list $first [endpoint_slack $end] {*}[hold_skews $launch $capture]]
        incr chains
    }
    close $channel
    puts "hold classes: $chains chains of mode $mode timed at $corner"
    exit 0
}

# scan order: the link into each top flop, the last flop of each chain and the tiles' scan pins
set before {}
set last_flop {}
set tile_input {}
set scan_inputs {}
set chains {}
foreach line [read_list_file $::env(HOLD_TOP_CHAINS)] {
    if {[regexp {^chain (\d+) (\S+) (\S+) \d+$} $line -> chain input output]} {
        dict set chains $chain [dict create input $input output $output flops {} tile ""]
    } elseif {[regexp {^flop (\S+) } $line -> name]} {
        dict with chains $chain { lappend flops [string map {\\ {}} $name] }
    } elseif {[regexp {^tile (\d+) (\S+) first$} $line -> index name]} {
        dict set chains $index tile $name
    } else {
        puts "hold classes: unread line '$line' in $::env(HOLD_TOP_CHAINS)"
        exit 1
    }
}
dict for {chain entry} $chains {
    dict with entry {
        set previous [expr {$tile ne "" ? [list tile $tile] : [list port $input]}]
        if {$tile ne ""} { dict set tile_input $tile $input }
        foreach flop $flops {
            dict set before $flop $previous
            set previous [list flop $flop]
        }
        dict set last_flop $output [lindex $flops end]
        lappend scan_inputs $input
    }
}
set tile_scan_in {}
set tile_scan_out {}
foreach line [read_list_file $::env(HOLD_TILE_CHAINS)] {
    if {[regexp {^chain \d+ (\S+) (\S+) \d+$} $line -> input output]} {
        lappend tile_scan_in $input
        lappend tile_scan_out $output
    } elseif {![string match "flop *" $line]} {
        puts "hold classes: unread line '$line' in $::env(HOLD_TILE_CHAINS)"
        exit 1
    }
}
if {![dict size $before] || ![llength $tile_scan_out]} { puts "hold classes: no scan chains read"; exit 1 }

proc group_of {pin} {
    if {[get_property $pin is_port]} { return port }
    set master [get_property [get_property $pin instance] ref_name]
    if {$master eq $::tile_master} { return tile }
    if {$master eq $::bank_master} { return bank }
    return top
}
proc owner {pin} { get_full_name [get_property $pin instance] }

# class and mode of a path; shift paths must be links of the chain order
proc class_of {start end} {
    set from [group_of $start]
    set to [group_of $end]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    set wrong [list "" "$start_name to $end_name is no link of the scan chains"]
    if {$to eq "top" && [get_property $end name] eq "SI"} {
        set flop [owner $end]
        if {![dict exists $::before $flop]} { return [list "" "$flop is in no scan chain"] }
        lassign [dict get $::before $flop] kind name
        if {$kind eq "flop" && $from eq "top" && [owner $start] eq $name} { return {scan_top shift} }
        if {$kind eq "tile" && $from eq "tile" && [owner $start] eq $name && [get_property $start name] in $::tile_scan_out} {
            return {scan_tile shift}
        }
        if {$kind eq "port" && $from eq "port" && $start_name eq $name} { return {ports shift} }
        return $wrong
    }
    if {$to eq "tile" && [get_property $end name] in $::tile_scan_in} {
        set tile [owner $end]
        if {$from eq "port" && [dict exists $::tile_input $tile] && [dict get $::tile_input $tile] eq $start_name} {
            return {ports shift}
        }
        return $wrong
    }
    if {$to eq "port" && [dict exists $::last_flop $end_name]} {
        if {$from eq "top" && [dict get $::last_flop $end_name] eq [owner $start]} { return {ports shift} }
        return $wrong
    }
    if {($from eq "port" && $start_name in $::scan_inputs) || ($from eq "tile" && [get_property $start name] in $::tile_scan_out)} {
        return $wrong
    }
    if {$from eq "port" || $to eq "port"} { return {ports func} }
    if {$from eq "bank"} { return {bank_out func} }
    if {$to eq "bank"} { return {bank_in func} }
    if {$from eq "tile" || $to eq "tile"} { return {tile_spine func} }
    return {top func}
}

# input port behind a net through buffers and inverters, or nothing
proc port_behind {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [net_driver $net]
        if {$driver eq ""} { return "" }
        set inputs [lmap iterm [[$driver getInst] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $inputs] != 1} { return "" }
        set net [[lindex $inputs 0] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# each chain by the worst hold path through its first buffer
set channel [open $records w]
puts $channel [list total $total [llength $firsts]]
set slacks [open [slack_file $mode $corner] w]
puts $slacks [list total $total]
set worst_chain {}
foreach inst $firsts {
    set first [$inst getName]
    set buffers [chain_of $inst]
    set area 0.0
    foreach buffer $buffers {
        set master [$buffer getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    set area [format %.3f $area]
    set net [[[$inst findITerm A] getNet] getName]
    set worst ""
    foreach path [find_timing_paths -path_delay min -through [get_pins $first/A] -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    if {$worst eq ""} {
        # no hold check: a port that the constraints hold constant in every mode
        set port [port_behind [[$inst findITerm A] getNet]]
        if {$port ne "" && ![llength [find_timing_paths -path_delay min -from [get_ports $port]]]} {
            puts $channel [list chain $first [llength $buffers] $area $net ports untimed $port - "" ""]
        } else {
            lappend unread "[join [lmap buffer $buffers { $buffer getName }] " "]: no hold path through $first on net $net"
        }
        continue
    }
    set start [get_property $worst startpoint]
    set end [get_property $worst endpoint]
    lassign [class_of $start $end] class detail
    if {$class eq ""} {
        lappend unread "[join [lmap buffer $buffers { $buffer getName }] " "]: $detail"
        continue
    }
    set chain_mode $detail
    set launch ""
    set capture ""
    if {[group_of $start] in {top bank} && [group_of $end] in {top bank}} {
        set launch [clock_pin_of $start]
        set capture [get_full_name [get_property $worst endpoint_clock_pin]]
    }
    puts $channel [list chain $first [llength $buffers] $area $net $class $chain_mode \
        [get_full_name $start] [get_full_name $end] $launch $capture]
    set slack [get_property $worst slack]
    if {![dict exists $worst_chain $class] || $slack < [lindex [dict get $worst_chain $class] 0]} {
        dict set worst_chain $class [list $slack $first]
    }
    if {$chain_mode eq $mode} {
        puts $slacks [list $first [endpoint_slack [get_full_name $end]] {*}[hold_skews $launch $capture]]
    }
}
close $channel
close $slacks

# the worst path through a chain of each class
set reports $dir/hold_paths.txt
close [open $reports w]
foreach {class - label} $classes {
    if {![dict exists $worst_chain $class]} continue
    set channel [open $reports a]
    puts $channel "== $label"
    close $channel
    report_checks -path_delay min -through [get_pins [lindex [dict get $worst_chain $class] 1]/A] \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $reports
}

if {[llength $unread]} {
    foreach item $unread { puts "hold classes: unclassified $item" }
    puts "hold classes: [llength $unread] chains unclassified"
    file delete $records
    exit 1
}
puts "hold classes: $total hold buffers in [llength $firsts] chains classified at $corner in mode $mode"
