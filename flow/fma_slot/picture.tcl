source flow/lib/common.tcl

foreach lef [kit_lefs $layout_vts] { read_lef $lef }
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_def $out/final.def

# cells and routing of the whole tile, without power straps hiding them
# Display controls can be set only inside the GUI, so the picture is drawn by a script run there.
gui::show {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    save_image -width 480 $out/reports/layout.png
} false
