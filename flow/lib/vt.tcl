proc vt_count {suffix} {
    set count 0
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        incr cells
        if {[string match *_$suffix [$master getName]]} { incr count }
    }
    list $count $cells
}

# hold the SLVT cells to a share of all cells
# Where timing repair went past the share, the SLVT cells with the most setup slack go back to LVT.
proc limit_vt_share {suffix fallback share} {
    lassign [vt_count $suffix] count cells
    set allowed [expr {int(floor($share * $cells))}]
    if {$count <= $allowed} { return $count }
    set ranked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![string match *_$suffix $name]} continue
        set slack 1e30
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
            set slack [expr {min($slack, [get_property $pin slack_max])}]
        }
        lappend ranked [list $slack $inst $name]
    }
    foreach item [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$count - $allowed - 1}]] {
        lassign $item slack inst name
        [lindex $item 1] swapMaster [[ord::get_db] findMaster [string range $name 0 end-[string length $suffix]]$fallback]
    }
    return $allowed
}
