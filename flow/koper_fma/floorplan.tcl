source flow/lib/common.tcl
source flow/koper_fma/top.tcl

read_kit $place_corners
read_block_views $place_corners
read_verilog $out/synth/netlist.v
link_design $design_top
apply_dont_use
read_constraints func

# blocks
set tiles [instances_of $tile_master {^u_proc(\d)_slot(\d)$}]
set banks [instances_of $bank_master {^u_proc(\d)_bank(\d)[./]u_macro$}]
if {[dict size $tiles] != 8 || [dict size $banks] != 16} {
    error "floorplan: [dict size $tiles] tiles and [dict size $banks] banks, 8 and 16 expected"
}
lassign [master_size $tile_master] tile_width tile_height
lassign [master_size $bank_master] bank_width bank_height

# spine height from the wires across its middle
set spine_wires 0
foreach {bus copies width} $spine_buses {
    set wires [expr {$copies * [bus_width $width]}]
    puts "floorplan: spine bus $bus $copies x [bus_width $width] = $wires"
    incr spine_wires $wires
}
set spine_rows [expr {int(ceil($spine_wires / $spine_tracks_per_um * (1.0 + $spine_routing_margin) / $row_height))}]
set spine_height [expr {$spine_rows * $row_height}]

# die
# Rows of four tiles stand between the two bank ends. Each end holds two bank columns with a channel between
# them and a strip of rows for its processor's decode, feeder and writeback. The core is the two tile rows and
# the spine, with a margin of whole rows to the die edge.
set margin [expr {$core_margin_rows * $row_height}]
set gap [expr {ceil($tile_gap / $site_width) * $site_width}]
set channel [expr {ceil($bank_channel / $site_width) * $site_width}]
set row_length [expr {4 * $tile_width + 3 * $gap}]
set bank_end [expr {ceil((2 * $bank_width + $channel + $bank_strip) / $site_width) * $site_width}]
set core_width [expr {$row_length + 2 * $bank_end}]
set core_height [expr {2 * $tile_height + $spine_height}]
set column_height [expr {4 * $bank_height + 3 * $bank_gap}]
if {$column_height > $core_height} { error "floorplan: bank column of $column_height um in a core of $core_height um" }
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: spine %d wires, %.2f um; tiles %.2f x %.2f um; bank end %.2f um; die %.3f x %.3f um" \
    $spine_wires $spine_height $tile_width $tile_height $bank_end $die_width $die_height]

# tiles
# Processor 0 is the north row and processor 1 the south row, mirrored about the spine, so that both rows
# turn their spine pins to it. Slot 0 is at the west and the carry pins of neighbours face each other.
# Each block is moved by less than a track pitch so that its pins lie on the top's tracks, since the router
# finds no access to pins between tracks.
dict for {key inst} $tiles {
    lassign $key proc slot
    set x [expr {$margin + $bank_end + $slot * ($tile_width + $gap)}]
    set y [expr {$proc == 0 ? $margin + $core_height - $tile_height : $margin}]
    set orient [expr {$proc == 0 ? "R0" : "MX"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# carry nets between neighbours
# A carry output faces its neighbour's input across the gap, where there are no rows, so a buffer on that net
# would stand outside the gap and lengthen it. These nets are kept unbuffered.
set carry_nets 0
dict for {key inst} $tiles {
    set net [[$inst findITerm cy_out] getNet]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "cy_in" && [[[$iterm getInst] getMaster] getName] eq $tile_master} {
            $net setDoNotTouch 1
            incr carry_nets
        }
    }
}
puts "floorplan: $carry_nets carry nets between neighbouring tiles kept unbuffered"

# banks
# Processor 0's banks stand at the west end and processor 1's at the east end, each in two columns of four.
# Bank b is in column b mod 2 (even banks at the die edge) and row b / 2 from the south, so that the two
# halves of an FP64 register pair sit side by side. The macro's pins are on its west edge: the west end mirrors
# it, so that every pin edge faces the tiles.
set column_bottom [snap [expr {$margin + ($core_height - $column_height) / 2}] $margin $row_height]
set bank_step [expr {ceil(($bank_height + $bank_gap) / $row_height) * $row_height}]
set column_x [dict create \
    0 [list $margin [expr {$margin + $bank_width + $channel}]] \
    1 [list [expr {$die_width - $margin - $bank_width}] [expr {$die_width - $margin - 2 * $bank_width - $channel}]]]
dict for {key inst} $banks {
    lassign $key proc bank
    set x [snap [lindex [dict get $column_x $proc] [expr {$bank % 2}]] $margin $site_width]
    set y [expr {$column_bottom + ($bank / 2) * $bank_step}]
    set orient [expr {$proc == 0 ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    align_pin_edge_to_track $inst [expr {($proc == 0) == ($bank % 2 == 0) ? 1 : -1}] [expr {$proc == 0 ? 1 : -1}] M5
    $inst setPlacementStatus FIRM
}

# keep-outs
# Rows are cut a halo away from every block, wider above and below, where the tiles' pin edges face the
# spine: the wires to those pins turn there, and rows would take the M2 tracks with their rails. The channel
# between the bank columns is kept free of placed logic, but repair may still put buffers there, next to the
# outer column's pins.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo_y
foreach proc {0 1} {
    set low [expr {$proc == 0 ? $margin + $bank_width : $die_width - $margin - $bank_width - $channel}]
    create_blockage -region [list $low $column_bottom [expr {$low + $channel}] [expr {$column_bottom + 3 * $bank_step + $bank_height}]] -soft
}

# scan flops and LVT clock gates
puts "floorplan: [swap_scan_flops] flip-flops swapped to scan flip-flops"
puts "floorplan: [swap_vt ICG* R L] clock gates moved to LVT"

# pins
# Bundle, debug, clock and reset pins are on the west edge, export pins on the east edge, both on M6, which
# passes over the banks. The load pins sit at the middle of the north edge and the scan pins along the south
# edge, both on M7, which is the layer that crosses the tiles.
set edges [edge_ports $pin_edges $interleaved_groups]
place_side_pins [dict get $edges west] west $pin_layer_side $margin
place_side_pins [dict get $edges east] east $pin_layer_side $margin
set load_pins [dict get $edges north]
place_edge_pins $load_pins north $pin_layer_top [expr {($die_width - [llength $load_pins] * $load_pin_pitch) / 2}]
place_edge_pins [dict get $edges south] south $pin_layer_top [expr {$margin + $bank_end}]

run_hook floorplan
save_stage floorplan
