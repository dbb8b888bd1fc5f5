source flow/lib/common.tcl
source flow/koper_fma/clock.tcl

set corner $::env(CLOCK_CORNER)
set dir $::env(CLOCK_DIR)
file mkdir $dir

proc refuse {message} {
    puts "clock figures: $message"
    exit 1
}

foreach file [list $out/final.odb $out/final.spef] {
    if {![file exists $file] || [file size $file] == 0} { refuse "missing $file" }
}

# one corner, on the final layout's extracted wires
read_kit [list $corner]
if {[llength [info procs read_block_views]]} { read_block_views [list $corner] }
load_stage final
read_spef $out/final.spef
read_constraints func 1 0
set scene [[lindex [sta::scenes] 0] name]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set block_masters {}
foreach name {tile_master bank_master} {
    if {[info exists $name]} { lappend block_masters [set $name] }
}

proc plain_name {inst} { string map {\\ {}} [$inst getName] }
proc cell_area {inst} {
    set master [$inst getMaster]
    format %.4f [expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
}

# role of a master on a clock path
set master_kinds {}
proc master_kind {master} {
    global master_kinds
    set name [$master getName]
    if {[dict exists $master_kinds $name]} { return [dict get $master_kinds $name] }
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {[info exists ::tile_master] && $name eq $::tile_master} {
        set kind tile
    } elseif {[info exists ::bank_master] && $name eq $::bank_master} {
        set kind bank
    } elseif {[string match ICG* $name]} {
        set kind gate
    } elseif {$cell ne "" && [get_property $cell is_buffer]} {
        set kind buffer
    } elseif {$cell ne "" && [get_property $cell is_inverter]} {
        set kind inverter
    } else {
        set kind other
    }
    dict set master_kinds $name $kind
    return $kind
}

# each clock from its port through buffers, inverters and clock gates to its sinks
set cells {}
set owner {}
set sinks {}
set reached {}
set faults {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach source [get_property $clock sources] {
        set port [$block findBTerm [get_full_name $source]]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            lappend faults "clock $clock_name has no net at its source [get_full_name $source]"
            continue
        }
        set pending [list [$port getNet]]
        set seen {}
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set name [plain_name $inst]
                set label "$name/[[$iterm getMTerm] getName]"
                set kind [master_kind $master]
                if {$kind in {buffer inverter gate}} {
                    if {$kind eq "gate" && [[$iterm getMTerm] getName] ne "CLK"} {
                        lappend faults "$clock_name reaches $label, which is no clock input of the gate"
                        continue
                    }
                    if {[dict exists $owner $name]} {
                        lappend faults "$name is on the trees of both [dict get $owner $name] and $clock_name"
                        continue
                    }
                    dict set owner $name $clock_name
                    lappend cells [list $clock_name $kind $name [$master getName] [cell_area $inst]]
                    set outputs [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }]
                    if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} {
                        lappend faults "$clock_name reaches $name ([$master getName]), whose output drives no net"
                        continue
                    }
                    lappend pending [[lindex $outputs 0] getNet]
                    continue
                }
                set pin [sta::db_to_sta_pin $iterm]
                if {$kind in {tile bank}} {
                    set group "$kind pins"
                } elseif {[get_property $pin is_register_clock] && [string match spare_* $name]} {
                    set group "spare registers"
                } elseif {[get_property $pin is_register_clock]} {
                    set group registers
                } else {
                    lappend faults "$clock_name reaches $label of [$master getName], which is no buffer, inverter, clock gate or clock pin"
                    continue
                }
                if {[dict exists $reached $label]} {
                    lappend faults "$label is reached by both [dict get $reached $label] and $clock_name"
                    continue
                }
                dict set reached $label $clock_name
                dict lappend sinks [list $clock_name $group] $pin
            }
        }
    }
}

# every register clock pin and every clock pin of a tile or bank must hang on a tree
set unreached {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] ref_name] in $block_masters} continue
    set name [string map {\\ {}} [get_full_name $pin]]
    if {![dict exists $reached $name]} { lappend unreached $name }
}
foreach master_name $block_masters {
    set clock_pins [lmap lib_pin [get_lib_pins -quiet */$master_name/*] {
        expr {[get_property $lib_pin is_clock] ? [get_name $lib_pin] : [continue]}
    }]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        foreach pin_name [lsort -unique $clock_pins] {
            if {![dict exists $reached "[plain_name $inst]/$pin_name"]} { lappend unreached "[plain_name $inst]/$pin_name" }
        }
    }
}
if {[llength $unreached]} {
    lappend faults "[llength $unreached] clock pins are reached from no clock port, first [lrange $unreached 0 4]"
}
set fed [lsort -unique [lmap key [dict keys $sinks] { lindex $key 0 }]]
foreach clock [all_clocks] {
    if {[get_name $clock] ni $fed} { lappend faults "clock [get_name $clock] reaches no sink" }
}
if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] { puts "clock figures: $fault" }
    refuse "[llength $faults] faults in the clock trees at $corner"
}

# records of this corner
set channel [open $dir/clock_$corner.txt w]
puts $channel [join [list layout $out/final.odb [llength [$block getInsts]]] \t]
foreach cell $cells { puts $channel [join [concat cell $cell] \t] }
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        puts $channel [join [list hold [plain_name $inst] [[$inst getMaster] getName] [cell_area $inst]] \t]
    }
}

# arrival at each group of sinks, rising edge, midway between early and late
set missing 0
dict for {key pins} $sinks {
    lassign $key clock_name group
    set values {}
    set unread {}
    foreach pin $pins {
        if {[catch {pin_clock_arrival $pin $scene} arrival] || ![string is double -strict $arrival]} {
            lappend unread [get_full_name $pin]
            continue
        }
        lappend values [list $arrival [string map {\\ {}} [get_full_name $pin]]]
    }
    if {[llength $unread]} {
        puts "clock figures: $clock_name $group: no arrival at [llength $unread] of [llength $pins] pins, first [lrange $unread 0 4]"
        incr missing
        continue
    }
    set ranked [lsort -real -index 0 $values]
    set sum [tcl::mathop::+ {*}[lmap value $values { lindex $value 0 }]]
    puts $channel [join [list arrival $clock_name $group [llength $values] \
        [format %.2f [lindex $ranked 0 0]] [format %.2f [expr {$sum / [llength $values]}]] [format %.2f [lindex $ranked end 0]] \
        [lindex $ranked 0 1] [lindex $ranked end 1]] \t]
}
if {$missing} {
    close $channel
    file delete $dir/clock_$corner.txt
    refuse "$missing sink groups without arrival at $corner"
}
puts $channel end
close $channel
puts "clock figures: [llength $cells] clock cells and [dict size $reached] sinks at $corner"
