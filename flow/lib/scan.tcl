proc find_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq ""} { error "no net named $name" }
    return $net
}

proc port_net {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || $bterm eq ""} { error "no port named $port" }
    set net [$bterm getNet]
    if {$net eq "NULL" || $net eq ""} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    return $net
}

# replace each plain flip-flop by its scan twin, keeping its name and nets
# The scan enable joins the port at once; scan inputs stay open until the chains are stitched.
proc swap_scan_flops {} {
    global scan_twin scan_enable_port
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [port_net $scan_enable_port]
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} [$master getName] -> plain vt]} continue
        if {![info exists scan_twin($plain)]} { error "no scan twin for [$master getName]" }
        set twin [$db findMaster $scan_twin($plain)_ASAP7_75t_$vt]
        if {$twin eq "NULL" || $twin eq ""} { error "scan twin $scan_twin($plain)_ASAP7_75t_$vt is not in the libraries" }
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && $net ne ""} { dict set nets [[$iterm getMTerm] getName] $net }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
        [$scan findITerm SE] connect $enable
        incr count
    }
    return $count
}

# move instances of one master family to another threshold voltage, keeping names and nets
proc swap_vt {pattern from to} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set count 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![string match $pattern $name] || ![string match *_$from $name]} continue
        set target [$db findMaster [string range $name 0 end-[string length $from]]$to]
        if {$target eq "NULL" || $target eq ""} { error "no $to twin of $name" }
        $inst swapMaster $target
        incr count
    }
    return $count
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    return $flops
}

# clock port behind a flip-flop's clock pin, through clock gates and buffers
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { error "clock net [$net getName] has no driver" }
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    error "no clock port found behind [$inst getName]"
}

proc instance_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_synchronizer_first_stage {name} {
    global synchronizer_first_stages
    foreach pattern $synchronizer_first_stages { if {[string match $pattern $name]} { return 1 } }
    return 0
}

# order one chain's flops in rows of the given height, running east and west in turn
proc serpentine {items row} {
    set rows {}
    foreach item $items {
        lassign $item inst x y
        dict lappend rows [expr {$y / $row}] $item
    }
    set ordered {}
    set east 1
    foreach key [lsort -integer [dict keys $rows]] {
        set line [lsort -integer -index 1 [dict get $rows $key]]
        if {!$east} { set line [lreverse $line] }
        lappend ordered {*}$line
        set east [expr {!$east}]
    }
    return $ordered
}

# stitch the scan flops into balanced chains by placement
# The flops are cut into vertical strips of equal count, one chain a strip from the west, and each strip runs
# as a serpentine from the south. A chain never ends on a synchronizer's first stage: such a flop is moved
# towards the middle of its chain.
proc stitch_scan_chains {chains file} {
    global scan_in_port scan_out_port
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set items [lmap inst [scan_flops] { list $inst {*}[instance_centre $inst] }]
    set total [llength $items]
    if {$total < $chains} { error "$total scan flops for $chains chains" }
    set items [lsort -integer -index 1 $items]

    set channel [open $file w]
    set start 0
    set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set size [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
        set strip [lrange $items $start [expr {$start + $size - 1}]]
        incr start $size
        set order [lmap item [serpentine $strip [expr {5 * $dbu}]] { lindex $item 0 }]
        if {[is_synchronizer_first_stage [[lindex $order end] getName]]} {
            set last [lindex $order end]
            set order [linsert [lrange $order 0 end-1] [expr {[llength $order] / 2}] $last]
        }

        set in_port "${scan_in_port}\[$chain\]"
        set out_port "${scan_out_port}\[$chain\]"
        puts $channel "chain $chain $in_port $out_port [llength $order]"
        set previous [port_net $in_port]
        foreach inst $order {
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL" && [$si getNet] ne ""} { $si disconnect }
            $si connect $previous
            set previous [[$inst findITerm QN] getNet]
            lassign [instance_centre $inst] x y
            puts $channel [format "flop %s %.3f %.3f" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }

        # the port's net loses its tie cell and takes a buffer from the last flop
        set out_net [port_net $out_port]
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set tie [$iterm getInst]
                $iterm disconnect
                if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
            }
        }
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $out_net
        lassign [instance_centre [lindex $order end]] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    close $channel
    return $total
}
