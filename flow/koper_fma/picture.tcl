source flow/lib/common.tcl

foreach lef [concat [kit_lefs $layout_vts] [block_lefs]] { read_lef $lef }
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_def $out/global_route.def

# the router's congested gcells as markers
odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] congestion $out/reports/congestion.rpt

# estimated congestion with the router's overflow marked on it
# Display controls can be set only inside the GUI, so the picture is drawn by a script run there.
gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
    gui::select_marker_category [[[ord::get_db] getChip] findMarkerCategory congestion]
    save_image -resolution 0.125 $out/reports/congestion.png
} false
