source flow/lib/platform.tcl
source $::env(CHECK_SETUP)
source flow/lib/pins.tcl
source scripts/spare_checks.tcl

# targets of the specification, by level
set targets {
    fma_slot {
        utilization 0.62 aspect 0.5 chains 4 top_layer M6 supply_layer M6 slvt_share 0.28
        macro_keepout 0 macro_orientations {}
    }
}

set passed 0
set failed 0
proc verdict {name ok text} {
    global passed failed
    if {$ok} { incr passed; puts "PASS $name: $text" } else { incr failed; puts "FAIL $name: $text" }
}

if {![dict exists $targets $design_top]} { error "no targets for $design_top" }
set target [dict get $targets $design_top]

foreach lef [kit_lefs {LVT SLVT RVT}] { read_lef $lef }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { global dbu; expr {double($value) / $dbu} }

# settings against the targets
verdict settings/utilization [expr {$target_utilization == [dict get $target utilization]}] "flow aims at $target_utilization"
verdict settings/aspect [expr {$aspect_height_over_width == [dict get $target aspect]}] "flow aims at height/width $aspect_height_over_width"
verdict settings/chains [expr {$scan_chains == [dict get $target chains]}] "flow stitches $scan_chains chains"
verdict settings/slvt [expr {$slvt_max_share <= [dict get $target slvt_share]}] "flow allows an SLVT share of $slvt_max_share"

# routing layers, against the locked limits as well
set limits [read [open $::env(CHECK_LIMITS)]]
regexp {top_layer\s*=\s*"(\w+)"} $limits -> limit_top
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> limit_supply
verdict settings/top_layer [expr {$max_routing_layer eq [dict get $target top_layer] && $max_routing_layer eq $limit_top}] \
    "flow routes up to $max_routing_layer, limits say $limit_top"
verdict settings/supply_layer [expr {$grid_pin_layer eq [dict get $target supply_layer] && $grid_pin_layer eq $limit_supply}] \
    "supply pins on $grid_pin_layer, limits say $limit_supply"
set top_level [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]

# die and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
verdict die/aspect [expr {abs($height - [dict get $target aspect] * $width) < 0.001}] [format "die %.3f x %.3f um" $width $height]

# the outline frozen with the RTL, a goal of the locked limits
if {![regexp {\[\[goal\]\]\s*figure\s*=\s*"die_area_um2"\s*max\s*=\s*([0-9.]+)} $limits -> outline]} {
    error "no die_area_um2 goal in $::env(CHECK_LIMITS)"
}
verdict die/outline [expr {$width * $height <= $outline}] [format "die %.1f um2, outline at most %s um2" [expr {$width * $height}] $outline]

set synthesized 0.0
set channel [open $::env(CHECK_NETLIST)]
while {[gets $channel line] >= 0} {
    if {![regexp {^\s*(\w+)\s+\S+\s*\(} $line -> cell]} continue
    set master [[ord::get_db] findMaster $cell]
    if {$master ne "NULL" && $master ne ""} { set synthesized [expr {$synthesized + [um [$master getWidth]] * [um [$master getHeight]]}] }
}
close $channel
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set start [expr {$synthesized / $core_area}]
verdict die/utilization [expr {abs($start - [dict get $target utilization]) <= 0.01}] \
    [format "synthesized cells %.1f um2 on a core of %.1f um2: %.3f" $synthesized $core_area $start]

set placed 0.0
set cells 0
set slvt 0
set taps 0
set macros {}
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { lappend macros $inst; continue }
    if {[$master getType] eq "CORE_WELLTAP"} { incr taps; continue }
    if {![string match [$inst getPlacementStatus] PLACED] && ![string match [$inst getPlacementStatus] FIRM]} { incr unplaced }
    incr cells
    set placed [expr {$placed + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match *_SL [$master getName]]} { incr slvt }
}
puts [format "info: %d cells placed, %.1f um2, utilization %.3f" $cells $placed [expr {$placed / $core_area}]]
verdict cells/placed [expr {$cells > 0 && $unplaced == 0}] "$unplaced of $cells cells not placed"
verdict cells/taps [expr {$taps > 0}] "$taps tap cells"
set share [expr {$cells ? double($slvt) / $cells : 0}]
verdict cells/slvt [expr {$share <= [dict get $target slvt_share]}] [format "%d SLVT cells, %.1f%%" $slvt [expr {100 * $share}]]

# macros: orientation and keep-out
if {![llength $macros]} {
    puts "info: no macros, so no orientation or keep-out to judge"
}
foreach inst $macros {
    set name [$inst getName]
    set expected ""
    foreach {pattern orient} [dict get $target macro_orientations] { if {[string match $pattern $name]} { set expected $orient; break } }
    verdict macro/orientation/$name [expr {$expected ne "" && [$inst getOrient] eq $expected}] "[$inst getOrient], expected $expected"
    set box [$inst getBBox]
    set margin [expr {round([dict get $target macro_keepout] * $dbu)}]
    set intruders 0
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock]} continue
        set cell [$other getBBox]
        if {[$cell xMax] > [$box xMin] - $margin && [$cell xMin] < [$box xMax] + $margin &&
            [$cell yMax] > [$box yMin] - $margin && [$cell yMin] < [$box yMax] + $margin} { incr intruders }
    }
    verdict macro/keepout/$name [expr {$intruders == 0}] "$intruders cells within [dict get $target macro_keepout] um"
}

# pins by edge and order
proc pin_box {bterm} {
    set pins [$bterm getBPins]
    if {![llength $pins]} { return {} }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName] [[$box getTechLayer] getRoutingLevel]
}
proc pin_edge {box} {
    global die
    lassign $box x0 y0 x1 y1
    if {$y0 <= [$die yMin]} { return south }
    if {$y1 >= [$die yMax]} { return north }
    if {$x0 <= [$die xMin]} { return west }
    if {$x1 >= [$die xMax]} { return east }
    return inside
}
set wrong {}
set high {}
set disorder {}
foreach {edge groups} $pin_edges {
    set layer [expr {$edge in {south north} ? $pin_layer_south : $pin_layer_side}]
    set previous -1
    foreach group $groups {
        set names [group_ports $group [expr {$group in $interleaved_groups}]]
        foreach name $names {
            set box [pin_box [$block findBTerm $name]]
            if {![llength $box]} { lappend wrong "$name unplaced"; continue }
            set side [pin_edge $box]
            if {$side ne $edge || [lindex $box 4] ne $layer} { lappend wrong "$name on $side [lindex $box 4]" }
            if {[lindex $box 5] > $top_level} { lappend high $name }
            set along [expr {$edge in {south north} ? [lindex $box 0] : [lindex $box 1]}]
            if {$edge in {south north} && $along <= $previous} { lappend disorder $name }
            set previous $along
        }
    }
}
verdict pins/edges [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join [lrange $wrong 0 4] ", "] : "every port on its edge and layer"}]
verdict pins/order [expr {![llength $disorder]}] [expr {[llength $disorder] ? "out of order: [join [lrange $disorder 0 4] {, }]" : "spine pins in group and bit order"}]
verdict pins/layers [expr {![llength $high]}] [expr {[llength $high] ? "above $max_routing_layer: [join [lrange $high 0 4] {, }]" : "no pin above $max_routing_layer"}]
set heights {}
foreach {edge groups} $pin_edges {
    if {$edge ni {west east}} continue
    foreach group $groups { foreach name [group_ports $group 0] { lappend heights [lindex [pin_box [$block findBTerm $name]] 1] } }
}
verdict pins/carry_height [expr {[llength $heights] && [llength [lsort -unique $heights]] == 1}] "carry pins at [lsort -unique [lmap y $heights { um $y }]] um"

# supply pins and straps
set supply_wrong 0
set supply_pins 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                incr supply_pins
                if {[[$box getTechLayer] getName] ne $grid_pin_layer} { incr supply_wrong }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [[[ord::get_db_tech] findLayer $grid_pin_layer] getRoutingLevel]} { incr supply_wrong }
        }
    }
}
verdict grid/pins [expr {$supply_pins > 0 && !$supply_wrong}] "$supply_pins supply pin shapes, $supply_wrong off $grid_pin_layer or above it"

# scan chains
proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}
# walk back from a net through buffers and inverters to the flop or port that drives it
proc source_of {net} {
    set inverted 0
    while 1 {
        if {[llength [$net getBTerms]]} {
            foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $inverted] } }
        }
        set driver [driver_of $net]
        if {$driver eq ""} { return [list none "" $inverted] }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $cell]} {
        } elseif {[regexp {^(INV|CKINV)} $cell]} {
            set inverted [expr {!$inverted}]
        } else {
            return [list inst [$inst getName] $inverted [[$driver getMTerm] getName]]
        }
        set input ""
        foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set input $iterm } }
        set net [$input getNet]
    }
}
set chains {}
set channel [open $::env(CHECK_CHAINS)]
while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)} $line -> index in_port out_port length]} {
        dict set chains $index [dict create in $in_port out $out_port length $length flops {}]
        set current $index
    } elseif {[regexp {^flop (\S+)} $line -> name]} {
        dict with chains $current { lappend flops $name }
    }
}
close $channel

set flops_in_design 0
set plain_flops 0
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[string match SDFH* $cell]} { incr flops_in_design }
    if {[regexp {^(DFF|SDFL)} $cell]} { incr plain_flops }
}
set sizes [lmap index [dict keys $chains] { llength [dict get $chains $index flops] }]
verdict scan/count [expr {[dict size $chains] == [dict get $target chains]}] "[dict size $chains] chains"
verdict scan/balance [expr {[llength $sizes] && [tcl::mathfunc::max {*}$sizes] - [tcl::mathfunc::min {*}$sizes] <= 1}] "lengths $sizes"
set listed [concat {*}[lmap index [dict keys $chains] { dict get $chains $index flops }]]
verdict scan/coverage [expr {[llength $listed] == $flops_in_design && [llength [lsort -unique $listed]] == [llength $listed] && !$plain_flops}] \
    "[llength $listed] flops in chains, $flops_in_design scan flops in the design, $plain_flops without scan"

set broken {}
set ends {}
dict for {index chain} $chains {
    set expected [list port [dict get $chain in]]
    foreach name [dict get $chain flops] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || $inst eq ""} { lappend broken "$name missing"; break }
        set si [$inst findITerm SI]
        set net [$si getNet]
        set found [expr {$net eq "NULL" || $net eq "" ? {none} : [lrange [source_of $net] 0 1]}]
        if {$found ne $expected} { lappend broken "chain $index at $name: SI from $found" }
        set expected [list inst $name]
        set enable [$inst findITerm SE]
        set enable_source [expr {[$enable getNet] eq "NULL" ? {none} : [source_of [$enable getNet]]}]
        if {[lrange $enable_source 0 1] ne [list port $scan_enable_port] || [lindex $enable_source 2]} { lappend broken "$name: SE from [lrange $enable_source 0 1]" }
    }
    set port [$block findBTerm [dict get $chain out]]
    set tail [expr {$port eq "NULL" || $port eq "" ? {none} : [lrange [source_of [$port getNet]] 0 1]}]
    if {$tail ne $expected} { lappend broken "chain $index: [dict get $chain out] from $tail" }
    set last [lindex [dict get $chain flops] end]
    foreach pattern $synchronizer_first_stages { if {[string match $pattern $last]} { lappend ends $last } }
}
verdict scan/links [expr {![llength $broken]}] [expr {[llength $broken] ? [join [lrange $broken 0 4] "; "] : "every chain runs from its scan input through its flops to its scan output"}]
verdict scan/ends [expr {![llength $ends]}] [expr {[llength $ends] ? "ends on synchronizer first stages: $ends" : "no chain ends on a synchronizer's first stage"}]

# spare cells, and utilization without them
set spare_area [check_spares $listed $core_area]
puts [format "info: utilization %.3f with the spare cells, %.3f without" [expr {$placed / $core_area}] \
    [expr {($placed - $spare_area) / $core_area}]]

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
