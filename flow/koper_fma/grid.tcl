source flow/lib/common.tcl

read_kit $place_corners
read_block_views $place_corners
load_stage floorplan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core mesh
# Rails on M1 and M2 and straps on M5 and M6 serve the spine and the bank ends as in the tile, but the M5
# straps of the two rails stand half a pitch apart. Each M5 strap takes an M4 pad at every rail of its net,
# and with the pair side by side one gcell column lost nearly half of its M4 tracks, which left the only
# overflow of the global routes on those columns beside the feeders' crossbars. M7 straps run over the whole
# die, the tiles included, and carry the M8 and M9 mesh down to the tiles' M6 straps.
# M8 and M9 carry no signals, and the kit gives them the sheet resistance of the lower layers, so their
# straps are as wide as the rules allow (2 um) and every 10 um for each rail. Straps of 1.6 um every 25 um
# were too resistive for the top's share of the drop.
set mesh_pitch 10.0
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -pitch $mesh_pitch -offset 4.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch $mesh_pitch -offset 4.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the cut spacing above M6, so these connects give their cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles
# The tile's supply pins are its M6 straps, which the core's M7 straps cross.
define_pdn_grid -macro -cells $tile_master -name tiles -grid_over_boundary
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# banks
# The macro's supply pins are M4 rails across its width. M5 straps over each bank join them to the core's M6
# straps.
define_pdn_grid -macro -cells $bank_master -name banks -grid_over_boundary
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.88 -pitch 2.0 -offset 0.5
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
pdngen
check_supplies

run_hook grid
save_stage grid
