source flow/lib/common.tcl
source flow/koper_fma/top.tcl

read_kit typical
read_block_views typical
load_stage final
read_constraints func 1
read_spef $out/final.spef

# The platform gives M8 and M9 no resistance, and the drop analysis stops without it. The values are those
# of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1

# power
# The top's own cells switch at a flat activity, as no workload is read here. Each bank takes the power that
# the specification assumes, and each tile the power of its own sign-off run's workload.
set ir_activity 0.1
set bank_power_mw 1.5
set tile_report $::env(TILE_REPORT)
set_power_activity -global -activity $ir_activity
set_power_activity -input -activity $ir_activity
foreach cell [get_cells -hierarchical -filter "ref_name == $bank_master" *] {
    set_pdnsim_inst_power -inst [get_full_name $cell] -power [expr {$bank_power_mw * 1e-3}]
}
set channel [open $tile_report]
set report [read $channel]
close $channel
if {![regexp {"power_mw":\s*([\d.eE+-]+)} $report -> tile_power_mw]} { error "ir drop: no power_mw in $tile_report" }
foreach cell [get_cells -filter "ref_name == $tile_master" *] {
    set_pdnsim_inst_power -inst [get_full_name $cell] -power [expr {$tile_power_mw * 1e-3}]
}
report_power > $out/reports/ir_drop.power.txt

# bumps
# Each rail has a bump every bump pitch in both directions, the two rails offset by half a pitch, as on the
# package's checkerboard. Each bump feeds the rail's M9 strap nearest to it over the pad's width.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
proc strap_centres {net_name layer_name} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set centres {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
            lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
    }
    lsort -real -unique $centres
}

set bump_size 16.0
set ir_drop_limit_pct 1.5
set library [lindex [kit_libs typical LVT] 0]
if {![regexp {voltage_map \(VDD, ([\d.]+)\)} [exec sh -c "zcat $library | head -200"] -> supply]} { error "ir drop: no supply in $library" }
set results [open $out/reports/ir_drop.txt w]
set toml [open $out/reports/ir_drop.sources.toml w]
set worst_pct 0.0
foreach net {VDD VSS} offset [list 0.0 [expr {$bump_pitch / 2}]] {
    set straps [strap_centres $net M9]
    if {![llength $straps]} { error "ir drop: $net has no M9 straps" }
    set sources $out/reports/ir_drop.$net.vsrc
    set channel [open $sources w]
    set points {}
    set bumps 0
    for {set y [expr {$bump_pitch / 2 + $offset / 2}]} {$y < $height} {set y [expr {$y + $bump_pitch}]} {
        for {set x [expr {$bump_pitch / 2 + $offset}]} {$x < $width} {set x [expr {$x + $bump_pitch}]} {
            set nearest [lindex $straps 0]
            foreach strap $straps { if {abs($strap - $x) < abs($nearest - $x)} { set nearest $strap } }
            puts $channel [format "%.3f, %.3f, %.1f, %.3f" $nearest $y $bump_size [expr {$net eq "VDD" ? $supply : 0.0}]]
            foreach step {-2 -1 0 1 2} {
                lappend points [format {["M9", %.3f, %.3f]} $nearest [expr {$y + $step * $bump_size / 4}]]
            }
            incr bumps
        }
    }
    close $channel
    puts $toml "sources.$net = \[[join $points {, }]\]"
    analyze_power_grid -net $net -vsrc $sources -voltage_file $out/reports/ir_drop.$net.csv
    set worst 0.0
    set channel [open $out/reports/ir_drop.$net.csv]
    gets $channel
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        set volts [lindex $fields end]
        if {![string is double -strict $volts]} continue
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        if {$drop > $worst} { set worst $drop }
    }
    close $channel
    set pct [expr {100.0 * $worst / $supply}]
    set worst_pct [expr {max($worst_pct, $pct)}]
    puts $results [format "%-4s bumps %3d drop %6.2f mV %5.2f %% of %.2f V, limit %.2f %%" $net $bumps \
        [expr {1000 * $worst}] $pct $supply $ir_drop_limit_pct]
}
close $results
close $toml
puts [exec cat $out/reports/ir_drop.txt]
if {$worst_pct > $ir_drop_limit_pct} { error "ir drop: [format %.2f $worst_pct] % over the top's share of $ir_drop_limit_pct %" }
