# metal-only changes on a routed database, made of spare cells alone
set eco_touched {}
set eco_taken {}

proc eco_instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || $inst eq ""} { error "no instance named $name" }
    return $inst
}

# a register by its RTL name, whatever suffix synthesis gave it
proc eco_register {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first "$name\$" [string map {\\ ""} [$inst getName]]] == 0} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "register $name matches [llength $found] instances" }
    return [lindex $found 0]
}

proc eco_pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || $net eq ""} { error "[$inst getName]/$pin is not connected" }
    return $net
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# registers and ports in the fan-in of a net, through logic
proc eco_cone {net} {
    set registers {}
    set visited {}
    set open [list $net]
    while {[llength $open]} {
        set open [lassign $open net]
        if {[dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        foreach bterm [$net getBTerms] { lappend registers [$bterm getName] }
        set driver [eco_driver $net]
        if {$driver eq ""} continue
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master] || [string match DFF* $master]} {
            lappend registers [regsub {\$.*} [string map {\\ ""} [$driver getName]] ""]
            continue
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend open [$iterm getNet] }
        }
    }
    lsort -unique $registers
}

# a net of the released layout that a change taps, refused unless its fan-in is the registers named
proc eco_tap {name patterns} {
    set net [find_net $name]
    set cone [eco_cone $net]
    foreach register $cone {
        set matched 0
        foreach pattern $patterns { if {[string match $pattern $register]} { set matched 1 } }
        if {!$matched} { error "tap $name: $register is outside [join $patterns {, }]" }
    }
    foreach pattern $patterns {
        if {![llength [lsearch -all -glob $cone $pattern]]} { error "tap $name: nothing of $pattern behind it" }
    }
    puts "eco: tap $name from [llength $cone] registers ([join $patterns {, }])"
    return $net
}

proc eco_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc eco_microns {dbu_value} {
    format %.1f [expr {double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# the spare of a kind nearest a place whose inputs are all still on its set's tie net
proc eco_take_spare {kind place {clock ""}} {
    global eco_taken
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![regexp "^spare_(\\d+)_$kind\$" $name -> set_index]} continue
        if {[lsearch -exact $eco_taken $name] >= 0} continue
        set free 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "spare_${set_index}_low"} { set free 0 }
        }
        if {!$free} continue
        if {$clock ne "" && [clock_source $inst] ne $clock} continue
        set distance [eco_distance [eco_centre $inst] $place]
        if {$best eq "" || $distance < $best_distance} { set best $inst; set best_distance $distance }
    }
    if {$best eq ""} { error "no free spare $kind left" }
    lappend eco_taken [$best getName]
    puts "eco: [$best getName] taken, [eco_microns $best_distance] um from its place"
    return $best
}

proc eco_touch {net} {
    global eco_touched
    if {[lsearch -exact $eco_touched [$net getName]] < 0} { lappend eco_touched [$net getName] }
}

# spares and their tie nets are kept from optimization, and stay so once they are joined
proc eco_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL" && $old ne ""} {
        eco_touch $old
        set old_kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_kept
    }
    set net_kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_kept
    $inst setDoNotTouch $kept
    eco_touch $net
}

proc eco_new_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} { error "net $name exists already" }
    set net [odb::dbNet_create $block $name]
    eco_touch $net
    return $net
}

# the copy of a net, through the layout's buffers, whose nearest pin lies nearest a place
proc eco_nearest_copy {net place} {
    set best $net
    set best_distance [eco_net_distance $net $place]
    set open [list $net]
    while {[llength $open]} {
        set open [lassign $open current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
            set copy [eco_pin_net $inst Y]
            lappend open $copy
            set distance [eco_net_distance $copy $place]
            if {$distance < $best_distance} { set best $copy; set best_distance $distance }
        }
    }
    return $best
}

proc eco_net_distance {net place} {
    set best ""
    foreach iterm [$net getITerms] {
        set distance [eco_distance [eco_centre [$iterm getInst]] $place]
        if {$best eq "" || $distance < $best} { set best $distance }
    }
    return $best
}

# a gate input joined to a net, relayed through a spare buffer halfway where the net lies too far
proc eco_join {inst pin net relay_reach} {
    set place [eco_centre $inst]
    set net [eco_nearest_copy $net $place]
    set distance [eco_net_distance $net $place]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {$distance > $relay_reach * $dbu} {
        set nearest ""
        foreach iterm [$net getITerms] {
            set centre [eco_centre [$iterm getInst]]
            if {$nearest eq "" || [eco_distance $centre $place] < [eco_distance $nearest $place]} { set nearest $centre }
        }
        set middle [list [expr {([lindex $nearest 0] + [lindex $place 0]) / 2}] [expr {([lindex $nearest 1] + [lindex $place 1]) / 2}]]
        set relay [eco_take_spare buf_\\d $middle]
        eco_connect $relay A $net
        set net [eco_new_net "[$inst getName]_${pin}_relay"]
        eco_connect $relay Y $net
        puts "eco: [$inst getName]/$pin relayed by [$relay getName] over [eco_microns $distance] um"
    }
    eco_connect $inst $pin $net
}

# wires of every net whose pins changed go, for the router to draw anew
proc eco_clear_wires {} {
    global eco_touched
    set cleared 0
    foreach name $eco_touched {
        set wire [[find_net $name] getWire]
        if {$wire ne "NULL" && $wire ne ""} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    return $cleared
}
