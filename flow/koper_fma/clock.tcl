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

# each bank's clock pins hang on the branch of its wrapper's own clock gate, through a buffer of their own
# beside the macro's pin edge
# The gate's input net is ungated and reaches the bank end some 80 ps before the registers behind the gates,
# and the buffer brings the bank close to them.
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
