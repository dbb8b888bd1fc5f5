source flow/lib/common.tcl

read_kit $place_corners
read_verilog $out/synth/netlist.v
link_design $design_top
apply_dont_use
read_constraints func

# die from the synthesized cell area
# The die is an exact 2:1 rectangle whose core, a margin of whole rows inside it, holds the synthesized
# cells at the target utilization.
set cell_area [stage_area]
set margin [expr {$core_margin_rows * $row_height}]
set core_area [expr {$cell_area / $target_utilization}]
set a [expr {1.0 / $aspect_height_over_width}]
set b [expr {-2.0 * $margin * (1.0 + $a)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set rows [expr {int(round(($die_height - 2.0 * $margin) / $row_height))}]
set die_height [expr {$rows * $row_height + 2.0 * $margin}]
set die_width [expr {$die_height / $aspect_height_over_width}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.1f um2, die %.3f x %.3f um, utilization %.3f" $cell_area $die_width $die_height \
    [expr {$cell_area / (($die_width - 2 * $margin) * ($die_height - 2 * $margin))}]]

# scan flops and LVT clock gates
puts "floorplan: [swap_scan_flops] flip-flops swapped to scan flip-flops"
puts "floorplan: [swap_vt ICG* R L] clock gates moved to LVT"

# pins
set edges [edge_ports $pin_edges $interleaved_groups]
place_edge_pins [dict get $edges south] south $pin_layer_south $margin
set height [expr {$carry_pin_height * $die_height}]
foreach name [dict get $edges west] { place_side_pin $name west $pin_layer_side $height }
foreach name [dict get $edges east] { place_side_pin $name east $pin_layer_side $height }

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

run_hook floorplan
save_stage floorplan
