source flow/lib/platform.tcl
source $::env(CHECK_SETUP)
source scripts/spare_checks.tcl

# targets of the plan and the specification
set target {
    chains 33 top_layer M7 supply_layer M9 power_layers {M8 M9} slvt_share 0.28
    tile_gap 8.0 bank_channel 8.0 tiles_per_row 4 banks_per_end 8 bank_columns 2
    orientations {0 R0 1 MX}
    edges {
        west {bundle0_* bundle1_* s_axi_* clk ctl_clk rst_n ctl_rst_n}
        north {load_*}
        east {exp_*}
        south {scan_*}
    }
}
proc target {key} { dict get $::target $key }

set passed 0
set failed 0
proc verdict {name ok text} {
    global passed failed
    if {$ok} { incr passed; puts "PASS $name: $text" } else { incr failed; puts "FAIL $name: $text" }
}

foreach lef [kit_lefs {LVT SLVT RVT}] { read_lef $lef }
foreach lef [block_lefs] { read_lef $lef }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { global dbu; expr {double($value) / $dbu} }
proc level {layer} { [[ord::get_db_tech] findLayer $layer] getRoutingLevel }

# settings against the targets and the locked limits
set limits [read [open $::env(CHECK_LIMITS)]]
if {![regexp {top_layer\s*=\s*"(\w+)"} $limits -> limit_top] || ![regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> limit_supply]} {
    error "no routing layers in $::env(CHECK_LIMITS)"
}
verdict settings/top_layer [expr {$max_routing_layer eq [target top_layer] && $limit_top eq [target top_layer]}] \
    "flow routes signals on $min_routing_layer to $max_routing_layer, limits say $limit_top"
verdict settings/supply_layer [expr {$grid_pin_layer eq [target supply_layer] && $limit_supply eq [target supply_layer]}] \
    "supply pins on $grid_pin_layer, limits say $limit_supply"
verdict settings/chains [expr {$scan_chains == [target chains]}] "flow stitches $scan_chains chains"
verdict settings/slvt [expr {$slvt_max_share <= [target slvt_share]}] "flow allows an SLVT share of $slvt_max_share"
verdict settings/gaps [expr {$tile_gap <= [target tile_gap] && $bank_channel <= [target bank_channel]}] \
    "flow aims at $tile_gap um between tiles and $bank_channel um between bank columns"

# blocks by master, numbered by processor and index from their names
proc blocks_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {![regexp {u_proc(\d)_(?:slot|bank)(\d)} [$inst getName] -> proc index]} {
            verdict blocks/names 0 "[$inst getName] names no processor"
            continue
        }
        dict set found [list $proc $index] $inst
    }
    return $found
}
set tiles [blocks_of $tile_master]
set banks [blocks_of $bank_master]
set tile_count [expr {2 * [target tiles_per_row]}]
set bank_count [expr {2 * [target banks_per_end]}]
verdict blocks/count [expr {[dict size $tiles] == $tile_count && [dict size $banks] == $bank_count}] \
    "[dict size $tiles] tiles and [dict size $banks] banks, $tile_count and $bank_count planned"

# tile rows
set wrong_row {}
set wrong_orient {}
set gaps {}
set row_y {}
foreach proc {0 1} {
    set row {}
    dict for {key inst} $tiles {
        lassign $key tile_proc slot
        if {$tile_proc != $proc} continue
        lappend row [list $slot $inst]
        if {[$inst getOrient] ne [dict get [target orientations] $proc]} { lappend wrong_orient "[$inst getName] [$inst getOrient]" }
        if {![string match FIRM [$inst getPlacementStatus]] && ![string match LOCKED [$inst getPlacementStatus]]} {
            lappend wrong_row "[$inst getName] [$inst getPlacementStatus]"
        }
    }
    set row [lsort -integer -index 0 $row]
    if {[llength $row] != [target tiles_per_row]} { lappend wrong_row "processor $proc has [llength $row] tiles" }
    set ys [lsort -unique [lmap item $row { [[lindex $item 1] getBBox] yMin }]]
    if {[llength $ys] != 1} { lappend wrong_row "processor $proc tiles at heights [lmap y $ys { um $y }]" }
    dict set row_y $proc [lindex $ys 0]
    set previous ""
    foreach item $row {
        set box [[lindex $item 1] getBBox]
        if {$previous ne ""} {
            set gap [um [expr {[$box xMin] - [$previous xMax]}]]
            lappend gaps $gap
            if {$gap < 0 || $gap > [target tile_gap]} { lappend wrong_row "[[lindex $item 1] getName] $gap um from its west neighbour" }
        }
        set previous $box
    }
}
if {[dict size $row_y] == 2 && [dict get $row_y 0] <= [dict get $row_y 1]} { lappend wrong_row "processor 0 is not the north row" }
verdict tiles/rows [expr {![llength $wrong_row]}] [expr {[llength $wrong_row] ? [join [lrange $wrong_row 0 4] "; "] : \
    "two rows of four, processor 0 north, slot 0 at the west"}]
verdict tiles/orientation [expr {![llength $wrong_orient]}] [expr {[llength $wrong_orient] ? [join [lrange $wrong_orient 0 4] ", "] : \
    "north row R0, south row MX"}]
verdict tiles/gaps [expr {[llength $gaps] && [tcl::mathfunc::max {*}$gaps] <= [target tile_gap] && [tcl::mathfunc::min {*}$gaps] >= 0}] \
    [format "gaps from %.2f to %.2f um, at most %.0f um" [tcl::mathfunc::min {*}$gaps 0] [tcl::mathfunc::max {*}$gaps 0] [target tile_gap]]

# bank columns at the spine ends, pin edges facing the tiles
set tile_west [tcl::mathfunc::min {*}[lmap inst [dict values $tiles] { [$inst getBBox] xMin }]]
set tile_east [tcl::mathfunc::max {*}[lmap inst [dict values $tiles] { [$inst getBBox] xMax }]]
set wrong_end {}
set wrong_face {}
set channels {}
foreach proc {0 1} {
    set columns {}
    dict for {key inst} $banks {
        lassign $key bank_proc index
        if {$bank_proc != $proc} continue
        set box [$inst getBBox]
        if {$proc == 0 ? [$box xMax] > $tile_west : [$box xMin] < $tile_east} { lappend wrong_end "[$inst getName] not at its end" }
        dict lappend columns [$box xMin] $inst

        # the signal pins' side of the macro, as placed
        set pin_x 0.0
        set pins 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set pin [$iterm getBBox]
            set pin_x [expr {$pin_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
            incr pins
        }
        set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set facing [expr {!$pins ? "none" : $pin_x / $pins > $centre ? "east" : "west"}]
        if {$facing ne ($proc == 0 ? "east" : "west")} { lappend wrong_face "[$inst getName] pins face $facing" }
    }
    set xs [lsort -integer [dict keys $columns]]
    set sizes [lmap x $xs { llength [dict get $columns $x] }]
    if {[llength $xs] != [target bank_columns] || [lsort -unique $sizes] ne [expr {[target banks_per_end] / [target bank_columns]}]} {
        lappend wrong_end "processor $proc banks in columns of $sizes"
    } else {
        set outer [[lindex [dict get $columns [lindex $xs 0]] 0] getBBox]
        set inner [[lindex [dict get $columns [lindex $xs 1]] 0] getBBox]
        lappend channels [um [expr {[$inner xMin] - [$outer xMax]}]]
    }
}
verdict banks/ends [expr {![llength $wrong_end]}] [expr {[llength $wrong_end] ? [join [lrange $wrong_end 0 4] "; "] : \
    "processor 0's banks west of the tiles and processor 1's east, in two columns of four"}]
verdict banks/pin_edges [expr {![llength $wrong_face]}] [expr {[llength $wrong_face] ? [join [lrange $wrong_face 0 4] ", "] : \
    "every bank's pins face the tiles"}]
verdict banks/channel [expr {[llength $channels] == 2 && [tcl::mathfunc::max {*}$channels] <= [target bank_channel] && [tcl::mathfunc::min {*}$channels] >= 0}] \
    "channels between the columns [join $channels { and }] um, at most [target bank_channel] um"

# cells
set cells 0
set slvt 0
set taps 0
set unplaced 0
set macro_boxes [lmap inst [concat [dict values $tiles] [dict values $banks]] { $inst getBBox }]
set overlaps {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] eq "CORE_WELLTAP"} { incr taps; continue }
    if {[$master getType] eq "CORE_SPACER"} continue
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} { incr unplaced }
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
    set cell [$inst getBBox]
    foreach box $macro_boxes {
        if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
            lappend overlaps [$inst getName]
        }
    }
}
verdict cells/placed [expr {$cells > 0 && $unplaced == 0}] "$unplaced of $cells cells not placed"
verdict cells/taps [expr {$taps > 0}] "$taps tap cells"
verdict cells/macros [expr {![llength $overlaps]}] "[llength $overlaps] cells on a tile or bank [lrange $overlaps 0 2]"
set share [expr {$cells ? double($slvt) / $cells : 1.0}]
verdict cells/slvt [expr {$share <= [target slvt_share]}] [format "%d SLVT cells of the top's %d, %.1f%%" $slvt $cells [expr {100 * $share}]]

# the outline frozen with the RTL, a goal of the locked limits
set die [$block getDieArea]
if {![regexp {\[\[goal\]\]\s*figure\s*=\s*"die_area_um2"\s*max\s*=\s*([0-9.]+)} $limits -> outline]} {
    error "no die_area_um2 goal in $::env(CHECK_LIMITS)"
}
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
verdict die/outline [expr {$die_area <= $outline}] [format "die %.1f x %.1f um, %.1f um2, outline at most %s um2" \
    [um [$die dx]] [um [$die dy]] $die_area $outline]

# pins by edge
proc pin_edge {box} {
    global die
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return inside
}
set wrong {}
set high {}
set ports 0
set load_x {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    incr ports
    set name [$bterm getName]
    set base [regsub {\[\d+\]$} $name {}]
    set expected {}
    dict for {edge patterns} [target edges] {
        foreach pattern $patterns { if {[string match $pattern $base]} { lappend expected $edge } }
    }
    if {[llength $expected] != 1} { lappend wrong "$name belongs to [llength $expected] edges"; continue }
    set pins [$bterm getBPins]
    if {![llength $pins]} { lappend wrong "$name unplaced"; continue }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set side [pin_edge $box]
    if {$side ne $expected} { lappend wrong "$name on $side, not $expected" }
    if {[[$box getTechLayer] getRoutingLevel] > [level [target top_layer]]} { lappend high "$name on [[$box getTechLayer] getName]" }
    if {$expected eq "north"} { lappend load_x [expr {([$box xMin] + [$box xMax]) / 2.0}] }
}
verdict pins/edges [expr {$ports > 0 && ![llength $wrong]}] [expr {[llength $wrong] ? [join [lrange $wrong 0 4] ", "] : \
    "$ports ports: bundle, AXI, clocks and resets west, load north, export east, scan south"}]
verdict pins/layers [expr {![llength $high]}] [expr {[llength $high] ? [join [lrange $high 0 4] ", "] : "no pin above [target top_layer]"}]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
set load_centre [expr {[llength $load_x] ? ([tcl::mathfunc::min {*}$load_x] + [tcl::mathfunc::max {*}$load_x]) / 2.0 : 0}]
verdict pins/load_middle [expr {[llength $load_x] && abs($load_centre - $middle) <= 0.05 * [$die dx]}] \
    [format "load pins centred at %.1f um on a die %.1f um wide" [um $load_centre] [um [$die dx]]]

# power grid
# Supply pins stand on the power layers and the mesh uses both of them for each rail. Signal
# routing, where the database has any, stays at or below the top signal layer.
set supply_pins 0
set supply_wrong 0
set pin_layers {}
set power_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                incr supply_pins
                dict incr pin_layers [[$box getTechLayer] getName]
                if {[[$box getTechLayer] getName] ni [target power_layers]} { incr supply_wrong }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {[$layer getType] ne "ROUTING"} continue
            if {[$layer getRoutingLevel] > [level [target supply_layer]]} { incr supply_wrong }
            if {[$layer getName] in [target power_layers]} { dict set power_layers [list [$net getName] [$layer getName]] 1 }
        }
    }
}
verdict grid/pins [expr {$supply_pins > 0 && !$supply_wrong}] \
    "supply pin shapes by layer $pin_layers, $supply_wrong off [join [target power_layers] { and }] or above [target supply_layer]"
verdict grid/power_layers [expr {[dict size $power_layers] == 2 * [llength [target power_layers]]}] \
    "straps of each rail on [join [target power_layers] { and }]: [lsort [dict keys $power_layers]]"

# highest routing level that a net's wire reaches, vias by their upper layer
proc wire_top_level {wire} {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set highest 0
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set layer [expr {$via eq "NULL" || $via eq "" ? [[$shape getVia] getTopLayer] : [$via getTopLayer]}]
        } else {
            set layer [$shape getTechLayer]
        }
        set highest [expr {max($highest, [$layer getRoutingLevel])}]
    }
    return $highest
}
set high_wires {}
set routed 0
set limit_level [level [target top_layer]]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} continue
    incr routed
    if {[wire_top_level $wire] > $limit_level} { lappend high_wires [$net getName] }
}
verdict routing/layers [expr {![llength $high_wires]}] [expr {$routed ? "[llength $high_wires] of $routed routed nets above [target top_layer] [lrange $high_wires 0 2]" : "no signal wires yet"}]

# scan chains
proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}
# back from a net through buffers and inverters (clock inverters too, which repair also uses on data) to the
# port, flop or block pin that drives it
proc source_of {net} {
    set inverted 0
    while 1 {
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $inverted] } }
        set driver [driver_of $net]
        if {$driver eq ""} { return [list none "" $inverted] }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[regexp {^(INV|CKINV)} $cell]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^(BUF|HB)} $cell]} {
            return [list inst [$inst getName] $inverted [[$driver getMTerm] getName]]
        }
        set input ""
        foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set input $iterm } }
        set net [$input getNet]
    }
}
proc net_source {net} {
    if {$net eq "NULL" || $net eq ""} { return {none} }
    set found [source_of $net]
    expr {[lindex $found 0] eq "inst" ? [list inst [lindex $found 1] [lindex $found 3]] : [lrange $found 0 1]}
}
proc source_at {iterm} { net_source [$iterm getNet] }
proc pin_source {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} { return {none "" 0 ""} }
    source_of $net
}
proc first_stage {name} {
    foreach pattern $::synchronizer_first_stages { if {[string match $pattern $name]} { return 1 } }
    return 0
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL" || $net eq ""} { return none }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq ""} { return none }
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : ""}]
        if {$input eq ""} { foreach candidate [$inst getITerms] { if {[$candidate isInputSignal]} { set input $candidate } } }
        set net [$input getNet]
    }
    return none
}

set chains {}
set channel [open $::env(CHECK_CHAINS)]
while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)$} $line -> index in_port out_port length]} {
        dict set chains $index [dict create in $in_port out $out_port length $length flops {} tile {} tile_place {}]
        set current $index
    } elseif {[regexp {^flop (\S+)} $line -> name]} {
        dict with chains $current { lappend flops $name }
    } elseif {[regexp {^tile (\d+) (\S+) (first|last)$} $line -> index name place]} {
        dict set chains $index tile $name
        dict set chains $index tile_place $place
    } elseif {[string trim $line] ne ""} {
        error "scan chains: unread line '$line'"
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
set tile_chains_used {}
set main_sizes {}
dict for {index chain} $chains {
    if {[dict get $chain tile] ne ""} { lappend main_sizes [llength [dict get $chain flops]] }
}
verdict scan/count [expr {[dict size $chains] == [target chains]}] "[dict size $chains] chains"
verdict scan/balance [expr {[llength $main_sizes] && [tcl::mathfunc::max {*}$main_sizes] - [tcl::mathfunc::min {*}$main_sizes] <= 1}] \
    "top flops in the [llength $main_sizes] chains through tiles: [lsort -unique $main_sizes]"
set listed [concat {*}[lmap index [dict keys $chains] { dict get $chains $index flops }]]
verdict scan/coverage [expr {[llength $listed] == $flops_in_design && [llength [lsort -unique $listed]] == [llength $listed] && !$plain_flops}] \
    "[llength $listed] flops in chains, $flops_in_design scan flops in the design, $plain_flops without scan"

# each chain from its scan input through its flops and its tile's chain to its scan output
set broken {}
set enables {}
set domains {}
set mixed {}
set ends {}
dict for {index chain} $chains {
    set tile_name [dict get $chain tile]
    set order [lmap name [dict get $chain flops] { list flop $name }]
    if {$tile_name ne ""} {
        set tile [$block findInst $tile_name]
        if {$tile eq "NULL" || $tile eq ""} { lappend broken "chain $index: no tile $tile_name"; continue }
        if {![regexp {u_proc(\d)_slot(\d)} $tile_name -> proc slot] || 4 * ($proc * 4 + $slot) + $index % 4 != $index} {
            lappend broken "chain $index runs through $tile_name"
        }
        set bit [expr {$index % $tile_chains}]
        dict lappend tile_chains_used $tile_name $bit
        set part [list tile $tile_name $bit]
        set order [expr {[dict get $chain tile_place] eq "first" ? [linsert $order 0 $part] : [concat $order [list $part]]}]
    }
    set expected [list port [dict get $chain in]]
    set clocks {}
    foreach item $order {
        lassign $item kind name bit
        set inst [$block findInst $name]
        if {$inst eq "NULL" || $inst eq ""} { lappend broken "chain $index: $name missing"; set expected {}; break }
        if {$kind eq "flop"} {
            set input [$inst findITerm SI]
            set output_pin QN
            set enable [$inst findITerm SE]
            lappend clocks [clock_port [$inst findITerm CLK]]
        } else {
            set input [$inst findITerm "${scan_in_port}\[$bit\]"]
            set output_pin "${scan_out_port}\[$bit\]"
            set enable [$inst findITerm $scan_enable_port]
            lappend clocks [clock_port [$inst findITerm $clock_port]]
        }
        set found [source_at $input]
        if {$found ne $expected} { lappend broken "chain $index at $name: scan input from $found" }
        set enable_source [pin_source $enable]
        if {[lrange $enable_source 0 1] ne [list port $scan_enable_port] || [lindex $enable_source 2]} { lappend enables $name }
        set expected [list inst $name $output_pin]
    }
    set port [$block findBTerm [dict get $chain out]]
    set tail [expr {$port eq "NULL" || $port eq "" ? {none} : [net_source [$port getNet]]}]
    if {$tail ne $expected} { lappend broken "chain $index: [dict get $chain out] from $tail" }
    set unique [lsort -unique $clocks]
    dict set domains $index $unique
    if {[llength $unique] != 1 || $unique eq "none"} { lappend mixed "chain $index on $unique" }
    set last [lindex [dict get $chain flops] end]
    if {[dict get $chain tile_place] ne "last" && [first_stage $last]} { lappend ends $last }
}
set every_bit {}
for {set bit 0} {$bit < $tile_chains} {incr bit} { lappend every_bit $bit }
set tile_bits_missing {}
dict for {key inst} $tiles {
    set bits [expr {[dict exists $tile_chains_used [$inst getName]] ? [lsort -integer [dict get $tile_chains_used [$inst getName]]] : {}}]
    if {$bits ne $every_bit} { lappend tile_bits_missing "[$inst getName] chains $bits" }
}
verdict scan/links [expr {![llength $broken]}] [expr {[llength $broken] ? [join [lrange $broken 0 4] "; "] : \
    "every chain runs from its scan input through its flops and its tile's chain to its scan output"}]
verdict scan/tiles [expr {![llength $tile_bits_missing]}] [expr {[llength $tile_bits_missing] ? [join [lrange $tile_bits_missing 0 4] "; "] : \
    "every chain of every tile is in exactly one top chain"}]
verdict scan/enable [expr {![llength $enables]}] "[llength $enables] flops or tiles whose scan enable is not the port [lrange $enables 0 2]"
set domain_counts {}
dict for {index ports} $domains { dict incr domain_counts $ports }
verdict scan/domains [expr {![llength $mixed]}] [expr {[llength $mixed] ? [join [lrange $mixed 0 4] "; "] : \
    "each chain within one clock: [join [lmap {ports count} $domain_counts { format {%d on %s} $count $ports }] {, }]"}]
verdict scan/ends [expr {![llength $ends]}] [expr {[llength $ends] ? "ends on synchronizer first stages: $ends" : "no chain ends on a synchronizer's first stage"}]

# spare cells, and the utilization of the core outside the tiles and banks with and without them
set core [$block getCoreArea]
set free_area [expr {[um [$core dx]] * [um [$core dy]]}]
foreach box $macro_boxes { set free_area [expr {$free_area - [um [$box dx]] * [um [$box dy]]}] }
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set spare_area [check_spares $listed $free_area]
puts [format "info: %.1f um2 of cells outside the tiles and banks, utilization %.3f with the spare cells, %.3f without" \
    $cell_area [expr {$cell_area / $free_area}] [expr {($cell_area - $spare_area) / $free_area}]]

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
