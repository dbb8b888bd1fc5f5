# instances of one master, by the numbers in their names: {proc index} -> instance
proc instances_of {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {![regexp $pattern [$inst getName] -> proc index]} { error "$master_name instance [$inst getName] has no place in the floorplan" }
        dict set found [list $proc $index] $inst
    }
    return $found
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL" || $master eq ""} { error "no master $name" }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# width of a spine bus: a number, {tile PATTERN} for tile pins or {top PATTERN [DIRECTION]} for top ports
proc bus_width {width} {
    global tile_master
    if {[string is integer -strict $width]} { return $width }
    lassign $width kind pattern direction
    set count 0
    if {$kind eq "tile"} {
        foreach mterm [[[ord::get_db] findMaster $tile_master] getMTerms] {
            if {[string match $pattern [$mterm getName]]} { incr count }
        }
    } else {
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {![string match $pattern [$bterm getName]]} continue
            if {$direction ne "" && [$bterm getIoType] ne $direction} continue
            incr count
        }
    }
    if {!$count} { error "spine bus: nothing matches $width" }
    return $count
}

# A bank's M4 pins are 24 nm squares on its edge. The router reached them cleanly only where an M5 track
# runs 2 to 8 nm outside the pins. With a track across them or just inside the edge, its vias broke the
# spacing to the bank's own supply rails (about 1,250 faults at one column, 9 at another), so each bank
# moves by whole sites towards the channel until a track runs just outside its pin edge.
proc align_pin_edge_to_track {inst direction outside layer_name} {
    global site_width
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]] getGridX]
    set step [expr {round($site_width * $dbu) * $direction}]
    set pin [lindex [lmap iterm [$inst getITerms] { expr {[[$iterm getMTerm] getSigType] eq "SIGNAL" ? $iterm : [continue]} }] 0]
    $inst setPlacementStatus PLACED
    for {set moves 0} {$moves < 10} {incr moves} {
        set box [$pin getBBox]
        set edge [expr {$outside > 0 ? [$box xMax] : [$box xMin]}]
        foreach track $tracks {
            set gap [expr {($track - $edge) * $outside}]
            if {$gap >= 2 && $gap <= 8} { return $moves }
        }
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $step}] $y
    }
    error "bank [$inst getName]: no place within reach puts an $layer_name track beside its pins"
}

proc snap {value origin step} {
    expr {$origin + round(($value - $origin) / $step) * $step}
}

# pins of a short edge, spread evenly over the core's height in the given order
proc place_side_pins {names edge layer margin} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set span [expr {double([$die yMax]) / $dbu - 2 * $margin}]
    set step [expr {$span / [llength $names]}]
    set index 0
    foreach name $names {
        place_side_pin $name $edge $layer [expr {$margin + ($index + 0.5) * $step}]
        incr index
    }
}

# stitch the top's scan flops into the tiles' chains by placement
# Chains 0 to 31 take the clk flops: the northern half of them in 16 strips from the west for the north
# row's tiles, the southern half for the south row's, so that all 32 chains are alike in length. Each chain
# runs from its scan input through its tile first and then through its strip, so that every tile's scan
# input stays on its port as in the RTL, and the equivalence check finds the tiles' pins unchanged. Each
# strip runs as a serpentine from its tile's side of the spine. Chain 32 takes the ctl_clk flops alone.
proc stitch_top_chains {file} {
    global scan_in_port scan_out_port tile_master tile_chains clock_port
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tiles [instances_of $tile_master {u_proc(\d)_slot(\d)}]
    set per_row [expr {[dict size $tiles] / 2 * $tile_chains}]

    set main {}
    set control {}
    foreach inst [scan_flops] {
        set item [list $inst {*}[instance_centre $inst]]
        if {[clock_source $inst] eq $clock_port} { lappend main $item } else { lappend control $item }
    }
    set main [lsort -integer -decreasing -index 2 $main]
    set north [lrange $main 0 [expr {[llength $main] / 2 - 1}]]
    set south [lrange $main [expr {[llength $main] / 2}] end]

    set channel [open $file w]
    set chain 0
    foreach half [list $north $south] proc {0 1} {
        set half [lsort -integer -index 1 $half]
        set start 0
        for {set strip 0} {$strip < $per_row} {incr strip} {
            set size [expr {[llength $half] / $per_row + ($strip < [llength $half] % $per_row ? 1 : 0)}]
            set items [lrange $half $start [expr {$start + $size - 1}]]
            set order [lmap item [serpentine $items [expr {5 * $dbu}]] { lindex $item 0 }]
            if {$proc == 0} { set order [lreverse $order] }
            incr start $size
            set tile [dict get $tiles [list $proc [expr {$strip / $tile_chains}]]]
            set bit [expr {$strip % $tile_chains}]
            set tile_output [$tile findITerm "${scan_out_port}\[$bit\]"]
            $tile_output disconnect
            set link [odb::dbNet_create $block "scan_link_$chain"]
            $tile_output connect $link
            drive_scan_output $chain [link_chain $channel $chain $link $order] [lindex $order end]
            puts $channel "tile $chain [$tile getName] first"
            incr chain
        }
    }

    set order [lmap item [serpentine $control [expr {5 * $dbu}]] { lindex $item 0 }]
    set last [link_chain $channel $chain [port_net "${scan_in_port}\[$chain\]"] $order]
    drive_scan_output $chain $last [lindex $order end]
    close $channel
    return [llength [scan_flops]]
}

# one chain's flops from a net; returns the net of its last output
# A chain never ends on a synchronizer's first stage: such a flop moves to the middle of its chain.
proc link_chain {channel chain previous order} {
    global scan_in_port scan_out_port
    if {![llength $order]} { error "scan chain $chain has no flops" }
    if {[is_synchronizer_first_stage [[lindex $order end] getName]]} {
        set order [linsert [lrange $order 0 end-1] [expr {[llength $order] / 2}] [lindex $order end]]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    puts $channel "chain $chain ${scan_in_port}\[$chain\] ${scan_out_port}\[$chain\] [llength $order]"
    foreach inst $order {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL" && [$si getNet] ne ""} { $si disconnect }
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        lassign [instance_centre $inst] x y
        puts $channel [format "flop %s %.3f %.3f" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    return $previous
}

# a chain's scan output port takes a buffer from its last flop, in place of its driver in the netlist
proc drive_scan_output {chain net last} {
    global scan_out_port
    set block [ord::get_db_block]
    set out_net [port_net "${scan_out_port}\[$chain\]"]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[instance_centre $last]
    $buffer setPlacementStatus PLACED
}

# scan chains again, by clock leaf
# Stitched by placement alone, 8,110 of 13,250 links joined flip-flops on different leaves of the tree, and
# hold repair buffered some 7,000 of them. Once the tree stands, each chain keeps its flip-flops, its head and
# its last flip-flop, whose output the repairs may have merged with functional logic, and takes the others leaf
# by leaf, with the leaves of one branch together, so that a link between two leaves mostly joins siblings.
# Branches and leaves come in the order in which the placed chain first reached them, which keeps the links
# short. Buffers left driving nothing are removed. Returns the links that still join two leaves.
proc restitch_top_chains {placed file} {
    set block [ord::get_db_block]
    set chains {}
    set channel [open $placed]
    while {[gets $channel line] >= 0} {
        if {[regexp {^chain (\d+) } $line -> chain]} {
            dict set chains $chain flops {}
            dict set chains $chain tile ""
        } elseif {[regexp {^flop (\S+) } $line -> name]} {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || $inst eq ""} { error "scan chain $chain: no flop $name" }
            dict with chains $chain { lappend flops $inst }
        } elseif {[regexp {^tile (\d+) (\S+) first$} $line -> index name]} {
            dict set chains $index tile $name
        } else {
            error "scan chains: unread line '$line' in $placed"
        }
    }
    close $channel

    set channel [open $file w]
    set crossings 0
    dict for {chain entry} $chains {
        set flops [dict get $entry flops]
        set head [[[lindex $flops 0] findITerm SI] getNet]
        set branches {}
        set leaves_of {}
        foreach inst [lrange $flops 0 end-1] {
            set leaf [[$inst findITerm CLK] getNet]
            dict set branches [clock_parent $leaf] [$leaf getName] {}
            dict lappend leaves_of [$leaf getName] $inst
        }
        set order {}
        dict for {parent leaves} $branches {
            foreach leaf [dict keys $leaves] { lappend order {*}[dict get $leaves_of $leaf] }
        }
        lappend order [lindex $flops end]
        link_chain $channel $chain $head $order
        if {[dict get $entry tile] ne ""} { puts $channel "tile $chain [dict get $entry tile] first" }
        foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
            if {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]} { incr crossings }
        }
    }
    close $channel

    # buffers of the old links
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
            set output [$inst findITerm Y]
            if {$output eq "NULL" || $output eq ""} continue
            set net [$output getNet]
            if {$net eq "NULL" || $net eq ""} continue
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} continue
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        }
    }
    return $crossings
}

# the net that feeds a clock leaf's driver: its parent in the tree, or the leaf itself at a port
proc clock_parent {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set parent [[$inst findITerm $input] getNet]
        if {$parent ne "NULL" && $parent ne ""} { return [$parent getName] }
    }
    return [$net getName]
}

# functional paths between the spine and the tiles, and between the clocks' registers
proc report_top_paths {name} {
    global out tile_master
    set dir $out/reports
    file mkdir $dir
    set tiles [get_cells -filter "ref_name == $tile_master" *]
    set tile_outputs [get_pins -of_objects $tiles -filter "direction == output && name != cy_out && name !~ scan_*"]
    set tile_inputs [get_pins -of_objects $tiles -filter "direction == input && name != clk && name != cy_in && name !~ scan_*"]
    set carries [get_pins -of_objects $tiles -filter "name == cy_in"]
    set groups [list \
        "tile to spine" [list -through $tile_outputs] \
        "spine to tile" [list -to $tile_inputs] \
        "carry chain" [list -through $carries] \
        "clk to ctl_clk" [list -from [all_registers -clock clk] -to [all_registers -clock ctl_clk]] \
        "ctl_clk to clk" [list -from [all_registers -clock ctl_clk] -to [all_registers -clock clk]]]
    set summary [open $dir/$name.groups.txt w]
    set file $dir/$name.paths.txt
    close [open $file w]
    foreach {group options} $groups {
        set paths [find_timing_paths -path_delay max {*}$options -group_path_count 1]
        set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
        puts $summary [format "%-16s %s" $group $slack]
        puts "$name: worst $group $slack"
        set channel [open $file a]
        puts $channel "== $group"
        close $channel
        report_checks -path_delay max {*}$options -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $file
    }
    close $summary
}

# unconstrained endpoints, but for the reset synchronizers' first stages and unread inputs
# The reset pins are asynchronous and have no clock, so the timer counts the first stages' D pins as
# unconstrained, though a set_max_delay bounds each of them. Behind the tree it also lists the AXI address
# bits that the slave ignores, which drive nothing. Any other unconstrained endpoint stops the stage.
proc check_top_constrained {} {
    with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
    set block [ord::get_db_block]
    set open {}
    set bounded 0
    foreach line [split $text \n] {
        if {![regexp {^\s+(\S+)$} $line -> endpoint]} continue
        set bterm [$block findBTerm $endpoint]
        if {$bterm ne "NULL" && $bterm ne "" && [$bterm getIoType] eq "INPUT" && ![llength [[$bterm getNet] getITerms]]} continue
        set inst [string range $endpoint 0 [expr {[string last / $endpoint] - 1}]]
        if {[string first / $endpoint] >= 0 && [is_synchronizer_first_stage $inst]} { incr bounded; continue }
        lappend open $endpoint
    }
    if {[llength $open]} {
        puts $text
        error "[llength $open] unconstrained endpoints, such as [lrange $open 0 4]"
    }
    return $bounded
}
