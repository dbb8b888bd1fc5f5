# ports of a name group, found in the database: a scalar port of that name or the bits of a bus
proc group_ports {prefixes interleaved} {
    set block [ord::get_db_block]
    set found {}
    set rank 0
    foreach prefix $prefixes {
        set hits 0
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {$name eq $prefix} {
                set bit 0
            } elseif {![regexp "^${prefix}\\\[(\\d+)\\\]\$" $name -> bit]} {
                continue
            }
            lappend found [list $name $rank $bit]
            incr hits
        }
        if {!$hits} { error "pin group: no port is named $prefix" }
        incr rank
    }
    if {$interleaved} {
        set found [lsort -integer -index 1 $found]
        set found [lsort -integer -index 2 $found]
    } else {
        set found [lsort -integer -index 2 $found]
        set found [lsort -integer -index 1 $found]
    }
    return [lmap item $found { lindex $item 0 }]
}

# ports of every edge, west to east or south to north
proc edge_ports {edges interleaved_groups} {
    set block [ord::get_db_block]
    set result {}
    set placed {}
    foreach {edge groups} $edges {
        set names {}
        foreach group $groups {
            set interleaved [expr {$group in $interleaved_groups}]
            foreach name [group_ports $group $interleaved] {
                if {[dict exists $placed $name]} { error "pin groups: $name is on edges [dict get $placed $name] and $edge" }
                dict set placed $name $edge
                lappend names $name
            }
        }
        dict set result $edge $names
    }
    foreach bterm [$block getBTerms] {
        set signal [[$bterm getNet] getSigType]
        if {$signal in {POWER GROUND}} continue
        if {![dict exists $placed [$bterm getName]]} { error "pin groups: port [$bterm getName] belongs to no edge" }
    }
    return $result
}

# track positions of a layer in its crossing direction, in microns
proc layer_tracks {layer_name axis low high} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    set positions [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    return [lmap value $positions { expr {$value >= $low * $dbu && $value <= $high * $dbu ? double($value) / $dbu : [continue]} }]
}

# spread the pins of a long edge evenly over its tracks, in the given order
proc place_edge_pins {names edge layer margin} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width [expr {double([$die xMax]) / $dbu}]
    set height [expr {double([$die yMax]) / $dbu}]
    set tracks [layer_tracks $layer x $margin [expr {$width - $margin}]]
    set step [expr {[llength $tracks] / [llength $names]}]
    if {$step < 2} { error "edge $edge: [llength $names] pins on [llength $tracks] tracks of $layer" }
    set first [expr {([llength $tracks] - $step * ([llength $names] - 1)) / 2}]
    set y [expr {$edge eq "south" ? 0.0 : $height}]
    set index $first
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list [lindex $tracks $index] $y] -force_to_die_boundary
        incr index $step
    }
}

# a pin on a short edge at a given height, snapped to the layer's nearest track
proc place_side_pin {name edge layer height} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width [expr {double([$die xMax]) / $dbu}]
    set tracks [layer_tracks $layer y 0 [expr {double([$die yMax]) / $dbu}]]
    set best [lindex $tracks 0]
    foreach y $tracks { if {abs($y - $height) < abs($best - $height)} { set best $y } }
    set x [expr {$edge eq "west" ? 0.0 : $width}]
    place_pin -pin_name $name -layer $layer -location [list $x $best] -force_to_die_boundary
    return $best
}
