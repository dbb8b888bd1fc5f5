# one set centred on a register's place, in that register's row
# Every input is tied to the set's own tie-low cell, whose net the changes can use as a constant too. Gates,
# ties and the tie net are kept from optimization. The flip-flop is left free, since the tree builder refuses
# a kept flip-flop: it hangs on its clock's tree, takes the scan enable, and is stitched into a chain.
proc create_spare_set {index clock site} {
    global spare_set spare_flop spare_tie scan_enable_port
    set block [ord::get_db_block]
    set db [ord::get_db]

    set cells [list $spare_tie tie_low 1 $spare_flop flop 1]
    foreach {master count} $spare_set {
        regexp {^([A-Z]+\d*)} $master -> kind
        lappend cells $master [string tolower $kind] $count
    }
    set width 0
    foreach {master_name kind count} $cells {
        set master [$db findMaster $master_name]
        if {$master eq "NULL" || $master eq ""} { error "spare cell $master_name is not in the libraries" }
        incr width [expr {$count * [$master getWidth]}]
    }
    lassign [$site getLocation] x y
    set x [expr {max([[$block getCoreArea] xMin], $x - $width / 2)}]
    set orient [$site getOrient]

    set low [odb::dbNet_create $block "spare_${index}_low"]
    set created {}
    foreach {master_name kind count} $cells {
        set master [$db findMaster $master_name]
        for {set n 0} {$n < $count} {incr n} {
            set name [expr {$count > 1 ? "spare_${index}_${kind}_$n" : "spare_${index}_$kind"}]
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x [$master getWidth]
            lappend created $inst
        }
    }

    foreach inst $created {
        set kind [lindex [split [$inst getName] _] 2]
        if {$kind eq "tie"} {
            [$inst findITerm L] connect $low
        } elseif {$kind eq "flop"} {
            [$inst findITerm CLK] connect [port_net $clock]
            [$inst findITerm SE] connect [port_net $scan_enable_port]
            [$inst findITerm D] connect $low
            [$inst findITerm QN] connect [odb::dbNet_create $block "spare_${index}_q"]
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $low }
            }
        }
        if {$kind ne "flop"} { $inst setDoNotTouch 1 }
    }
    $low setDoNotTouch 1
    return [llength $created]
}

proc within {a b reach} {
    expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2]) <= $reach}
}

# spare sets for every clock, each register within reach (Manhattan, between cell centres) of a set on its own
# clock
# The westmost register not yet covered takes the open registers within reach of it, and the set stands on the
# register nearest their centroid that keeps the clearance from the tiles and banks, whose pin edges gather
# wires. Every register within reach of that place is covered. Should the place cover no open register, the set
# stands on the westmost one itself.
proc place_spare_sets {clocks reach_um clearance_um} {
    global spare_legalizing_margin
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round(($reach_um - $spare_legalizing_margin) * $dbu)}]
    set clearance [expr {round($clearance_um * $dbu)}]
    set blocks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend blocks [$inst getBBox] }
    }

    set index 0
    set cells 0
    set counts {}
    foreach clock $clocks {
        set registers [lmap inst [scan_flops] {
            if {[clock_source $inst] ne $clock} continue
            list $inst {*}[instance_centre $inst]
        }]
        if {![llength $registers]} { error "no registers on clock $clock" }
        set clear [lmap item $registers {
            lassign $item inst x y
            set inside 0
            foreach box $blocks {
                if {$x > [$box xMin] - $clearance && $x < [$box xMax] + $clearance &&
                    $y > [$box yMin] - $clearance && $y < [$box yMax] + $clearance} { set inside 1; break }
            }
            if {$inside} continue
            set item
        }]

        set open [lsort -integer -index 1 [lsort -integer -index 2 $registers]]
        set sets 0
        while {[llength $open]} {
            set seed [lindex $open 0]
            set sum_x 0
            set sum_y 0
            set count 0
            foreach item $open {
                if {![within $item $seed $reach]} continue
                incr sum_x [lindex $item 1]
                incr sum_y [lindex $item 2]
                incr count
            }
            set centre [list {} [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
            set site ""
            set best ""
            foreach item $clear {
                set distance [expr {abs([lindex $item 1] - [lindex $centre 1]) + abs([lindex $item 2] - [lindex $centre 2])}]
                if {$best eq "" || $distance < $best} { set best $distance; set site $item }
            }
            set rest [lmap item $open { if {[within $item $site $reach]} continue; set item }]
            if {$site eq "" || [llength $rest] == [llength $open]} {
                set site $seed
                set rest [lmap item $open { if {[within $item $site $reach]} continue; set item }]
            }
            incr cells [create_spare_set $index $clock [lindex $site 0]]
            incr index
            incr sets
            set open $rest
        }
        lappend counts "$sets on $clock"
    }
    global_connect
    return "$index sets ([join $counts {, }]), $cells cells"
}
