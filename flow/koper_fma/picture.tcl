source flow/lib/common.tcl

foreach lef [concat [kit_lefs $layout_vts] [block_lefs]] { read_lef $lef }
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
set kind $::env(PICTURE_KIND)

# Display controls can be set only inside the GUI, so each picture is drawn by a script run there.
if {$kind eq "congestion"} {
    read_def $out/global_route.def

    # estimated congestion with the router's overflowing gcells marked on it
    odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] congestion $out/reports/congestion.rpt
    gui::show {
        gui::set_display_controls "*" visible false
        gui::set_display_controls "Instances/Macro" visible true
        gui::set_display_controls "Misc/Instances/Names" visible true
        gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
        gui::select_marker_category [[[ord::get_db] getChip] findMarkerCategory congestion]
        save_image -resolution 0.125 $out/reports/congestion.png
    } false
} else {
    read_def $out/final.def

    # cells, blocks and signal routing, without the power mesh hiding them
    gui::show {
        gui::set_display_controls "Nets/Power" visible false
        gui::set_display_controls "Nets/Ground" visible false
        save_image -width 720 $out/reports/layout.png
    } false
}
