# bank clock pins, taken off the clock net before the tree is built: a list of {instance pin net}
proc detach_bank_clocks {} {
    global bank_master
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $bank_master} continue
        foreach pin {rclk wclk} {
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL" || $net eq ""} { error "bank [$inst getName] has no net on $pin" }
            lappend detached [list $inst $pin [$net getName]]
            $iterm disconnect
        }
    }
    return $detached
}

# each bank's clock pins take a buffer of their own beside the macro's pin edge, first fed from the input of
# the wrapper's clock gate and then moved to a tree net by arrival (hang_at_arrival)
proc attach_bank_clocks {detached buffer} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    set pins [dict create]
    foreach item $detached {
        lassign $item inst pin clock_net
        dict lappend pins [$inst getName] $pin
    }
    set joined 0
    dict for {name bank_pins} $pins {
        set inst [$block findInst $name]
        set wrapper [string range $name 0 [expr {[string last . $name] - 1}]]
        set gate [$block findInst "$wrapper.u_hit_gate.u_icg"]
        if {$gate eq "NULL" || $gate eq ""} { error "no clock gate in the wrapper of $name" }
        set source [[$gate findITerm CLK] getNet]
        set driver [odb::dbInst_create $block $master "${wrapper}_clock_buffer"]
        set net [odb::dbNet_create $block "${wrapper}_clock"]
        $net setSigType CLOCK
        [$driver findITerm A] connect $source
        [$driver findITerm Y] connect $net
        set x 0
        set y 0
        foreach pin $bank_pins {
            set iterm [$inst findITerm $pin]
            $iterm connect $net
            lassign [iterm_centre $iterm] px py
            set x [expr {$x + $px / [llength $bank_pins]}]
            set y [expr {$y + $py / [llength $bank_pins]}]
            incr joined
        }
        $driver setLocation [expr {int($x)}] [expr {int($y)}]
        $driver setPlacementStatus PLACED
    }
    return $joined
}

# spare flip-flops, taken off their clock ports before the tree is built: a list of {instance port}
proc detach_spare_clocks {} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq "" || ![llength [$net getBTerms]]} { error "spare flip-flop [$inst getName] is not on a clock port" }
        lappend detached [list $inst [[lindex [$net getBTerms] 0] getName]]
        $iterm disconnect
    }
    return $detached
}

# each spare flip-flop joins a tree net of its clock: of the nets whose drivers lie within the reach, the one whose
# arrival comes nearest the mean arrival of the clock's registers, as long as the wire that the spares add to a net
# stays within the budget; else the nearest net. Returns the largest miss.
# Without a budget, five spare flip-flops joined one leaf over 140 um of the spine, and 70 clock pins read up to
# 73 ps of slew at TT against sign-off's 60. With one spare a net, the good nets ran out and some spares came up to
# 197 ps early.
proc hang_spare_clocks {detached reach budget corner} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set worst 0.0
    foreach clock [lsort -unique [lmap item $detached { lindex $item 1 }]] {
        set taps [tree_taps $clock $corner]
        estimate_parasitics -placement
        set target [mean_clock_arrival $clock $corner]
        set left {}
        foreach tap $taps { dict set left [[lindex $tap 0] getName] $budget }
        set pins {}
        foreach item $detached {
            lassign $item inst port
            if {$port ne $clock} continue
            set iterm [$inst findITerm CLK]
            lassign [iterm_centre $iterm] x y
            set best ""
            set best_cost ""
            set nearest ""
            set nearest_distance ""
            foreach tap $taps {
                lassign $tap net arrival tx ty
                set distance [expr {(abs($tx - $x) + abs($ty - $y)) / double($dbu)}]
                if {$nearest_distance eq "" || $distance < $nearest_distance} { set nearest_distance $distance; set nearest [list $net $distance] }
                if {$distance > $reach || $distance > [dict get $left [$net getName]]} continue
                set cost [expr {abs($arrival + 0.1 * $distance - $target)}]
                if {$best_cost eq "" || $cost < $best_cost} { set best_cost $cost; set best [list $net $distance] }
            }
            if {$best eq ""} { set best $nearest }
            if {$best eq ""} { error "no tree net of $clock for [$inst getName]" }
            lassign $best net distance
            $iterm connect $net
            dict set left [$net getName] [expr {[dict get $left [$net getName]] - $distance}]
            lappend pins $iterm
        }
        estimate_parasitics -placement
        foreach iterm $pins {
            set miss [expr {abs([pin_clock_arrival [[$iterm getInst] getName]/CLK $corner] - $target)}]
            set worst [expr {max($worst, $miss)}]
        }
    }
    return $worst
}

# the bank clock buffers of attach_bank_clocks: {buffer {bank clock pins}}
proc bank_clock_drivers {} {
    global bank_master
    set drivers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $bank_master} continue
        set net [[$inst findITerm rclk] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers [list [$iterm getInst] [list [$inst getName]/rclk [$inst getName]/wclk]] }
        }
    }
    return [lsort -unique -index 0 $drivers]
}

# nets of a clock's tree that no gate follows, where a clock input can join, with the arrival and place of their
# driver: {net arrival x y}
# The port's own net and the banks' own nets are left out, so that no sink hangs on the chip's long wire or behind
# a bank's buffer. Joining at a net's other loads was tried: the longer wires slowed the registers on
# those nets, and the export and feeder registers took some 200 more hold buffers.
proc tree_taps {port corner} {
    set block [ord::get_db_block]
    set taps {}
    set stack [list [[$block findBTerm $port] getNet]]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {![string match *_clock [$net getName]] && ![llength [$net getBTerms]]} {
            lassign [net_driver $net] pin x y
            lappend taps [list $net [pin_clock_arrival $pin $corner] $x $y]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set child [[$inst findITerm Y] getNet]
            if {$child ne "NULL" && $child ne ""} { lappend stack $child }
        }
    }
    return $taps
}

# driving pin of a clock net and its place: {pin x y}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] {*}[iterm_centre $iterm]]
        }
    }
    foreach bterm [$net getBTerms] { return [list [$bterm getName] {*}[iterm_centre_bterm $bterm]] }
    error "clock net [$net getName] has no driver"
}

proc mean_pin_arrival {pins corner} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [pin_clock_arrival $pin $corner]}] }
    expr {$sum / [llength $pins]}
}

# moves a clock input (an iterm) to the tree tap that brings its sinks nearest a target arrival
# The delay from the input to the sinks stays as measured, and the new wire from the tap's point is taken at
# 0.1 ps a micron. Returns the sinks' arrival before the move.
proc hang_at_arrival {iterm sinks target taps reach corner} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set before [mean_pin_arrival $sinks $corner]
    set input [pin_clock_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $corner]
    set wanted [expr {$input + $target - $before}]
    lassign [iterm_centre $iterm] x y
    set best ""
    set best_cost 1e9
    foreach tap $taps {
        lassign $tap net arrival tx ty
        set distance [expr {(abs($tx - $x) + abs($ty - $y)) / double($dbu)}]
        if {$distance > $reach} continue
        set cost [expr {abs($arrival + 0.1 * $distance - $wanted)}]
        if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    if {$best ne "" && $best ne [$iterm getNet]} {
        $iterm disconnect
        $iterm connect $best
    }
    return $before
}

# clock gates of the registers that capture the given input ports: gate -> register clock pins
# A register that no gate clocks is named, since it can only move with its leaf.
proc port_capture_gates {patterns} {
    set block [ord::get_db_block]
    set gates [dict create]
    foreach pin [get_fanout -from [get_ports $patterns] -endpoints_only] {
        set name [get_full_name $pin]
        set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
        if {$inst eq "NULL" || $inst eq ""} continue
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || $clock eq ""} continue
        if {[string match ICG* [[$inst getMaster] getName]]} continue
        set gate [clock_gate_of $clock]
        if {$gate eq ""} {
            puts "clock tree: port register [$inst getName] has no clock gate"
            continue
        }
        dict lappend gates [$gate getName] [$inst getName]/CLK
    }
    dict for {gate pins} $gates { dict set gates $gate [lsort -unique $pins] }
    return $gates
}

# clock gate behind a clock pin, through the tree's buffers
proc clock_gate_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver ""
        foreach item [$net getITerms] { if {[$item isOutputSignal]} { set driver [$item getInst] } }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return $driver }
        if {![string match BUF* $master]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# sinks hung ahead of the registers' mean arrival at the slow corner, each by its lead and never by more than a
# bound: {iterm {sink pins} lead bound}
# Each round starts from the arrivals that the last one left, and a group whose move took it further from its
# lead goes back to the net it had. A group beyond its bound counts as far off.
proc hang_groups {groups reach corner rounds} {
    set best [dict create]
    for {set round 0} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set mean [mean_clock_arrival clk $corner]
        foreach group $groups {
            lassign $group iterm sinks lead bound
            set ahead [expr {$mean - [mean_pin_arrival $sinks $corner]}]
            set miss [expr {abs($ahead - $lead) + ($ahead > $bound ? 1000.0 : 0.0)}]
            if {![dict exists $best $iterm] || $miss < [lindex [dict get $best $iterm] 1]} {
                dict set best $iterm [list [$iterm getNet] $miss]
            }
        }
        if {$round == $rounds} break
        set taps [tree_taps clk $corner]
        foreach group $groups {
            lassign $group iterm sinks lead bound
            hang_at_arrival $iterm $sinks [expr {$mean - $lead}] $taps $reach $corner
        }
    }
    set worst 0.0
    foreach group $groups {
        lassign $group iterm sinks lead
        lassign [dict get $best $iterm] net miss
        if {$net ne [$iterm getNet]} {
            $iterm disconnect
            $iterm connect $net
        }
        set worst [expr {max($worst, $miss)}]
    }
    estimate_parasitics -placement
    set mean [mean_clock_arrival clk $corner]
    foreach group $groups {
        lassign $group iterm sinks lead
        puts [format "clock tree: %s %.1f ps ahead of the registers, for %.0f" [[$iterm getInst] getName] \
            [expr {$mean - [mean_pin_arrival $sinks $corner]}] $lead]
    }
    return $worst
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# latest clock arrival at a pin, midway between early and late, in ps
proc pin_clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} { error "no clock arrival at $pin" }
    expr {($early + $late) / 2}
}

# clock arrival at the top's registers, at the tiles' pins and inside the tiles, and at the banks, per corner
proc report_clock_balance {file} {
    global tile_master bank_master
    set channel [open $file w]
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
        puts $channel [format "%-8s clk registers %6.1f  ctl_clk registers %6.1f" $corner \
            [mean_clock_arrival clk $corner] [mean_clock_arrival ctl_clk $corner]]
        foreach cell [get_cells -filter "ref_name == $tile_master" *] {
            set name [get_full_name $cell]
            set arrival [pin_clock_arrival $name/clk $corner]
            puts $channel [format "%-8s tile %-16s pin %6.1f" $corner $name $arrival]
        }
        foreach cell [get_cells -hierarchical -filter "ref_name == $bank_master" *] {
            set name [get_full_name $cell]
            puts $channel [format "%-8s bank %-28s rclk %6.1f wclk %6.1f" $corner $name \
                [pin_clock_arrival $name/rclk $corner] [pin_clock_arrival $name/wclk $corner]]
        }
    }
    close $channel
}

# ctl_clk's tree is delayed at its root by a chain of buffers beside the port, until its registers' mean
# arrival at the given corner comes within half a buffer of the clk registers'
proc balance_control_clock {corner buffer} {
    set block [ord::get_db_block]
    set port [$block findBTerm ctl_clk]
    set dbu [$block getDbUnitsPerMicron]
    lassign [iterm_centre_bterm $port] x y
    set location [list [expr {double($x) / $dbu + 3.0}] [expr {double($y) / $dbu}]]
    set target [mean_clock_arrival clk $corner]
    set control [mean_clock_arrival ctl_clk $corner]
    puts [format "clock tree: ctl_clk registers at %.1f ps, clk registers at %.1f ps (%s)" $control $target $corner]
    set step 20.0
    set added 0
    while {$target - $control > $step / 2 && $added < 24} {
        insert_buffer -buffer_cell $buffer -net [[$port getNet] getName] -location $location \
            -buffer_name ctl_clk_delay -net_name ctl_clk_delayed
        estimate_parasitics -placement
        set later [mean_clock_arrival ctl_clk $corner]
        set step [expr {max($later - $control, 1.0)}]
        set control $later
        incr added
    }
    puts [format "clock tree: ctl_clk delayed by %d buffers to %.1f ps" $added $control]
    return $added
}

proc iterm_centre_bterm {bterm} {
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
