set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set tap_cell TAPCELL_ASAP7_75t_L
set tie_cells {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L}

# cell name suffix by threshold voltage
array set vt_suffix {LVT L SLVT SL RVT R}

# corner name in the library files
array set corner_tag {slow SS typical TT fast FF}

proc kit_libs {corner vts} {
    global lib_dir corner_tag
    set tag $corner_tag($corner)
    set files {}
    foreach vt $vts {
        lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    return $files
}

proc kit_seq_lib {corner vt} {
    global lib_dir corner_tag
    return $lib_dir/asap7sc7p5t_SEQ_${vt}_$corner_tag($corner)_nldm_220123.lib
}

# cut resistances in ohms, as the platform's RC file gives them (V9 as V8); the technology LEF has none
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# macros of the kit have one typical view
proc macro_lib {name} {
    global lib_dir
    return $lib_dir/$name.lib
}

proc macro_lef {name} {
    global lef_dir
    return $lef_dir/$name.lef
}

proc kit_lefs {vts} {
    global lef_dir tech_lef vt_suffix
    set files [list $tech_lef]
    foreach vt $vts {
        lappend files $lef_dir/asap7sc7p5t_28_$vt_suffix($vt)_1x_220121a.lef
    }
    return $files
}

# cells kept out of every netlist
# The fractional-drive cells crowd the pins and the plain D flip-flop with Q has no scan twin, so the
# netlist is built from DFFHQN flip-flops, which swap one for one with SDFH after the floorplan.
set dont_use_always {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*
}

# scan twin of each plain flip-flop
array set scan_twin {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}
