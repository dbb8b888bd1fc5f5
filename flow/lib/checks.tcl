# a stage stops here when the design breaks a rule that later stages would only hide

proc check_constrained {} {
    with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
    if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $text -> count] && $count > 0} {
        puts $text
        error "$count unconstrained endpoints"
    }
}

proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || $net eq ""} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
    if {[llength $open]} { error "[llength $open] supply pins on no net, such as [lrange $open 0 4]" }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} { check_power_grid -net [$net getName] }
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { error "macro $name is not fixed" }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            error "macro $name lies outside the die"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} { error "macro $name is off the manufacturing grid" }
        foreach other $macros {
            if {$other eq $inst} continue
            set rival [$other getBBox]
            if {[$box xMin] < [$rival xMax] && [$rival xMin] < [$box xMax] && [$box yMin] < [$rival yMax] && [$rival yMin] < [$box yMax]} {
                error "macros $name and [$other getName] overlap"
            }
        }
    }
    return [llength $macros]
}
