proc block_lefs {} {
    global tile_views tile_master bank_lef
    return [list $tile_views/$tile_master.lef $bank_lef]
}

proc block_libs {corner} {
    global tile_views tile_master bank_lib
    set tile_lib $tile_views/${tile_master}_$corner.lib
    if {![file exists $tile_lib]} { error "no $corner view of $tile_master: $tile_lib" }
    return [list $tile_lib $bank_lib]
}

# views of the tiles and banks, after read_kit with the same corners
proc read_block_views {corners} {
    foreach lef [block_lefs] { read_lef $lef }
    foreach corner $corners {
        foreach lib [block_libs $corner] {
            if {[llength $corners] > 1} { read_liberty -corner $corner $lib } else { read_liberty $lib }
        }
    }
}

# Synthesis reads the kit's libraries and the kit's macros, so the tile's slow view is read here, before
# those. It is in ps and fF like the kit, so the units stay those of the constraints.
if {[info exists ::env(SYNTH_OUT)]} {
    read_liberty [lindex [block_libs slow] 0]
}
