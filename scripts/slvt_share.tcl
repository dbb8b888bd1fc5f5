source flow/lib/platform.tcl

# the specification's limit on SLVT cells, as a share of all cells
set limit 0.28

foreach lef [kit_lefs {LVT SLVT RVT}] { read_lef $lef }

# cells of hardened blocks, counted in their own layouts: master, SLVT cells and cells, a line each
set block_counts {}
if {[info exists ::env(CHECK_BLOCKS)]} {
    set channel [open $::env(CHECK_BLOCKS)]
    while {[gets $channel line] >= 0} {
        if {![regexp {^(\S+) (\d+) (\d+)$} $line -> master slvt_count cell_count]} { error "block counts: unread line '$line'" }
        dict set block_counts $master [list $slvt_count $cell_count]
    }
    close $channel
    if {![dict size $block_counts]} { error "block counts: $::env(CHECK_BLOCKS) is empty" }
}
if {[info exists ::env(CHECK_BLOCK_LEFS)]} {
    foreach lef $::env(CHECK_BLOCK_LEFS) { read_lef $lef }
}
set macros [expr {[info exists ::env(CHECK_MACROS)] ? $::env(CHECK_MACROS) : {}}]

read_def $::env(CHECK_DEF)

set cells 0
set slvt 0
set own_cells 0
set own_slvt 0
set instances {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set name [$master getName]
        if {[dict exists $block_counts $name]} {
            lassign [dict get $block_counts $name] block_slvt block_cells
            incr slvt $block_slvt
            incr cells $block_cells
            dict incr instances $name
        } elseif {[dict size $block_counts] && $name ni $macros} {
            puts "FAIL slvt: no cell count for [$inst getName] of $name"
            exit 1
        }
        continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr own_cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr own_slvt }
}
incr cells $own_cells
incr slvt $own_slvt
if {[info exists ::env(CHECK_COUNTS)]} {
    set channel [open $::env(CHECK_COUNTS) w]
    puts $channel "[[ord::get_db_block] getName] $own_slvt $own_cells"
    close $channel
}
if {$cells == 0} {
    puts "FAIL slvt: no cells in $::env(CHECK_DEF)"
    exit 1
}
set share [expr {double($slvt) / $cells}]
set parts [expr {[dict size $instances] ? " (the top's $own_cells and [join [lmap {name count} $instances { format {%d %s} $count $name }] {, }])" : ""}]
set text [format "%d SLVT cells of %d%s, %.1f%% against at most %.0f%%" $slvt $cells $parts [expr {100 * $share}] [expr {100 * $limit}]]
if {$share > $limit} {
    puts "FAIL slvt: $text"
    exit 1
}
puts "PASS slvt: $text"
