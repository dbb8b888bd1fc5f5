source flow/lib/platform.tcl

# the specification's limit on SLVT cells, as a share of all cells
set limit 0.28

foreach lef [kit_lefs {LVT SLVT RVT}] { read_lef $lef }
read_def $::env(CHECK_DEF)

set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [$master isBlock]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
if {$cells == 0} {
    puts "FAIL slvt: no cells in $::env(CHECK_DEF)"
    exit 1
}
set share [expr {double($slvt) / $cells}]
set text [format "%d SLVT cells of %d, %.1f%% against at most %.0f%%" $slvt $cells [expr {100 * $share}] [expr {100 * $limit}]]
if {$share > $limit} {
    puts "FAIL slvt: $text"
    exit 1
}
puts "PASS slvt: $text"
