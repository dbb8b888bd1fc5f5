# spare sets of a placed level against the flow's settings
# Each set must be whole, its inputs tied to its own tie-low cell, its flip-flop in a chain on the scan enable,
# and every other register must lie within the reach of a spare flip-flop on its own clock.

# clock port behind a clock pin, through buffers, inverters and clock gates
proc spare_clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL" || $net eq ""} { return none }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver eq ""} { return none }
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : ""}]
        if {$input eq ""} { foreach candidate [$inst getITerms] { if {[$candidate isInputSignal]} { set input $candidate } } }
        if {$input eq ""} { return none }
        set net [$input getNet]
    }
    return none
}

proc spare_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# returns the spare cells' area in um2
proc check_spares {chained free_area} {
    global spare_set spare_flop spare_tie spare_reach spare_clocks scan_enable_port
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # spares that a change has taken, one name a line, are counted apart and may leave their tie net
    set used {}
    if {[info exists ::env(CHECK_USED_SPARES)] && $::env(CHECK_USED_SPARES) ne ""} {
        set channel [open $::env(CHECK_USED_SPARES)]
        set used [lsort [split [string trim [read $channel]] \n]]
        close $channel
        foreach name $used {
            if {[$block findInst $name] eq "NULL"} { error "used spare $name is not in the layout" }
        }
    }

    set expected [dict create $spare_tie 1 $spare_flop 1]
    foreach {master count} $spare_set { dict incr expected $master $count }
    set sets {}
    foreach inst [$block getInsts] {
        if {[regexp {^spare_(\d+)_} [$inst getName] -> index]} { dict lappend sets $index $inst }
    }

    # composition and ties
    set incomplete {}
    set untied {}
    set unstitched {}
    set spare_flops {}
    set spare_area 0.0
    set spare_cells 0
    set chained [lsort $chained]
    dict for {index insts} $sets {
        set found {}
        foreach inst $insts {
            set master [$inst getMaster]
            dict incr found [$master getName]
            set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
            incr spare_cells
        }
        if {[lsort -stride 2 [dict get $found]] ne [lsort -stride 2 [dict get $expected]]} { lappend incomplete $index }

        set low [$block findNet "spare_${index}_low"]
        set tie_driven 0
        if {$low ne "NULL" && $low ne ""} {
            foreach iterm [$low getITerms] {
                if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $spare_tie} { incr tie_driven }
            }
        }
        if {$tie_driven != 1} { lappend untied "set $index has no tie-low cell on its own net" }
        foreach inst $insts {
            set is_flop [expr {[[$inst getMaster] getName] eq $spare_flop}]
            if {[lsearch -sorted $used [$inst getName]] >= 0} {
                if {$is_flop && [lsearch -sorted $chained [$inst getName]] < 0} { lappend unstitched [$inst getName] }
                continue
            }
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                if {$is_flop && $pin in {SI SE CLK}} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || $net eq "" || [$net getName] ne "spare_${index}_low"} { lappend untied "[$inst getName]/$pin" }
            }
            if {!$is_flop} continue
            set clock [spare_clock_port [$inst findITerm CLK]]
            set enable [spare_clock_port [$inst findITerm SE]]
            if {[lsearch -sorted $chained [$inst getName]] < 0 || $enable ne $scan_enable_port} { lappend unstitched [$inst getName] }
            lappend spare_flops [list $clock {*}[spare_centre $inst] [$inst getName]]
        }
    }
    verdict spares/sets [expr {[dict size $sets] > 0 && ![llength $incomplete]}] \
        [string trimright "[dict size $sets] sets, [llength $incomplete] not whole [lrange $incomplete 0 4]"]
    verdict spares/ties [expr {[dict size $sets] > 0 && ![llength $untied]}] \
        [string trimright "[llength $untied] spare inputs off their set's tie-low net [lrange $untied 0 2]"]
    verdict spares/scan [expr {[llength $spare_flops] > 0 && ![llength $unstitched]}] \
        [string trimright "[llength $spare_flops] spare flip-flops, [llength $unstitched] outside the chains or off the scan enable [lrange $unstitched 0 2]"]

    # reach, Manhattan between cell centres
    set reach [expr {$spare_reach * $dbu}]
    set registers 0
    set farthest 0
    set farthest_second 0
    set region_sets {}
    set region_far {}
    set beyond {}
    set clocks_seen {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
        set clock [spare_clock_port [$inst findITerm CLK]]
        dict set clocks_seen $clock 1
        lassign [spare_centre $inst] x y
        set distances {}
        foreach flop $spare_flops {
            lassign $flop spare_clock sx sy name
            if {$spare_clock ne $clock} continue
            lappend distances [list [expr {abs($x - $sx) + abs($y - $sy)}] $name]
        }
        set distances [lsort -integer -index 0 $distances]
        set nearest [lindex $distances 0 0]
        set second [lindex $distances 1 0]

        # regions by the unit that names the register
        set region other
        if {[regexp {^(u_[a-z0-9_]+)\.} [$inst getName] -> unit]} { set region [regsub {^u_proc(\d)_bank\d$} $unit {bank end \1}] }
        if {$nearest ne ""} {
            dict set region_sets $region [lindex $distances 0 1] 1
            if {![dict exists $region_far $region] || $nearest > [dict get $region_far $region]} { dict set region_far $region $nearest }
        }
        incr registers
        if {$second ne "" && $second > $farthest_second} { set farthest_second $second }
        if {$nearest eq "" || $nearest > $reach} { lappend beyond [$inst getName]; continue }
        if {$nearest > $farthest} { set farthest $nearest }
    }
    # The reach is a rule of the released layout. After a change it tells how far the next change must reach.
    set reach_text [string trimright [format \
        "%d registers on %s, %d beyond %.0f um of a spare flip-flop on their clock, the farthest within reach at %.1f um %s" \
        $registers [join [dict keys $clocks_seen] { and }] [llength $beyond] $spare_reach [expr {double($farthest) / $dbu}] [lrange $beyond 0 2]]]
    if {[llength $used]} {
        puts "info: spares left after the changes: $reach_text"
    } else {
        verdict spares/reach [expr {$registers > 0 && ![llength $beyond]}] $reach_text
    }
    foreach region [lsort [dict keys $region_sets]] {
        puts [format "info: spares of %s: %d nearest sets, the farthest register at %.1f um" $region \
            [dict size [dict get $region_sets $region]] [expr {double([dict get $region_far $region]) / $dbu}]]
    }
    puts [format "info: the second spare flip-flop on a register's clock at most %.1f um away" [expr {double($farthest_second) / $dbu}]]
    puts [format "info: %d spare cells in %d sets, %.1f um2, %.2f%% of the free core" $spare_cells [dict size $sets] $spare_area \
        [expr {100.0 * $spare_area / $free_area}]]
    if {[llength $used]} { puts "info: [llength $used] spare cells taken by changes ([join $used {, }])" }
    return $spare_area
}
