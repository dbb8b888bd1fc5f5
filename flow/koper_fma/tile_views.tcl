source flow/lib/common.tcl

set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
file mkdir $views

read_kit [list $corner]
load_stage $::env(TILE_STAGE)

# tile constraints without driving cells
# A driving cell on the clock pin would be counted into every arc of the model, and the top drives these pins
# with its own cells, so the view is written from the functional constraints with those lines taken out.
proc constraints_without_drivers {file} {
    set channel [open $file]
    set lines [split [string map [list "\\\n" " "] [read $channel]] \n]
    close $channel
    set text ""
    foreach line $lines {
        if {[regexp {^\s*source\s+(constraints/\S+)} $line -> inner]} {
            append text [constraints_without_drivers $inner]
        } elseif {![regexp {^\s*set_driving_cell\s} $line]} {
            append text $line \n
        }
    }
    return $text
}

set sdc $views/${design_top}_$corner.sdc
set channel [open $sdc w]
puts -nonewline $channel [constraints_without_drivers constraints/${design_top}_func.sdc]
close $channel
# Behind the tile's clock tree the view carries the tree's insertion delay, with the tile's extracted wires.
set stage $::env(TILE_STAGE)
set tree_built [expr {$stage ni {floorplan grid global_place spares detail_place}}]
set ::clock_tree_built $tree_built
read_sdc $sdc
run_hook timing
source $platform_dir/setRC.tcl
if {$tree_built} {
    set_propagated_clock [all_clocks]
    read_spef $out/$stage.spef
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name ${design_top}_$corner $views/${design_top}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design_top.lef
}
