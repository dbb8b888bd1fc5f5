set design_top koper_fma
set clock_port clk
set reset_ports {rst_n ctl_rst_n}

# the slot tile is hardened on its own and placed eight times
set hardened_blocks {fma_slot}
set macros {fakeregfile_128x64}

# threshold voltages
set synth_vts {LVT}
set layout_vts {LVT SLVT}
set slvt_max_share 0.28

# corners by stage
# Placement times the slow corner alone. From the clock tree on, the slow and fast corners are loaded
# together, so that setup and hold are repaired in one session.
set place_corners {slow}
set repair_corners {slow fast}
set final_corners {slow typical fast}

# views of the tile and the banks
# The tile's abstract and Liberty views are written from its own layout, one corner a session. The bank macro
# has a typical view only, which stands for every corner.
set tile_master fma_slot
set tile_views [file join [file dirname $::env(OUT)] $tile_master views]
set bank_master fakeregfile_128x64
set bank_lef $lef_dir/$bank_master.lef
set bank_lib $lib_dir/$bank_master.lib

# floorplan, in microns
set core_margin_rows 6
set tile_gap 2.0
set bank_channel 6.0
set bank_gap 1.0
set bank_strip 28.0
set macro_halo 1.0
# The rows stop 3.5 um short of the tiles' pin edges. At 2.7 um the last crowded gcell edges of the global
# routes lay in the rows just below the north row's pins.
set macro_halo_y 3.5
set min_routing_layer M2
set max_routing_layer M7
set clock_min_layer M4
set routing_adjustment 0.25

# With a 15% reserve on M4 to M7, 30 to 90 gcell edges beside the feeder crossbars stayed one or two tracks
# over capacity in every placement tried, and detailed routing closed them twice with no violation. The
# reserve on these layers is therefore 5%, and detailed routing starts only from routes that fit.
set upper_routing_adjustment 0.05
set route_overflow_allowed 0

# wires across the middle of the spine
# The worst cut lies between slot 1 and slot 2, where each processor still feeds two slots and the long buses
# pass. Each bus has its copies and its width: the count of the tile's pins or the top's ports of a name, or an
# estimate where no pin shows the bus.
set spine_buses {
    operands 4 {tile op_*}
    results 4 {tile res_*}
    gang 2 400
    export 1 {top exp_* OUTPUT}
    loads 1 {top load_* INPUT}
    bundle1 1 {top bundle1_*}
    debug 1 86
    control 1 10
}
# At 8% the global routes overflowed by about 100 tracks beside the feeders' crossbars at every density
# tried, so the margin is 15%.
set spine_tracks_per_um 29.0
set spine_routing_margin 0.15

# pins by edge, west and east from south to north, north and south from west to east
set pin_layer_side M6
set pin_layer_top M7
set pin_edges {
    west {
        {s_axi_awvalid s_axi_awready s_axi_awaddr s_axi_wvalid s_axi_wready s_axi_wdata s_axi_wstrb}
        {s_axi_bvalid s_axi_bready s_axi_bresp}
        {s_axi_arvalid s_axi_arready s_axi_araddr s_axi_rvalid s_axi_rready s_axi_rdata s_axi_rresp}
        {ctl_clk ctl_rst_n}
        {bundle1_valid bundle1_pair bundle1_data}
        {clk rst_n}
        {bundle0_valid bundle0_pair bundle0_data}
    }
    north {
        {load_valid load_ready load_proc load_pair load_quad load_mask}
        {load_data}
    }
    east {
        {exp_credit exp_valid exp_proc exp_pair exp_fp64 exp_slots}
        {exp_data}
    }
    south {
        {scan_en}
        {scan_in scan_out}
    }
}
set interleaved_groups {{scan_in scan_out}}
set load_pin_pitch 0.256

# power grid
# The tiles' supply pins are their M6 straps and the banks' are M4 rails. The top's mesh on M8 and M9 is fed
# at bump positions of the given pitch on each rail.
set grid_pin_layer M9
set bump_pitch 50.0

# placement
# The top's cells fill about a third of the free rows. A low target spreads them over the spine, since at
# 0.6 the feeders and the cells beside the tile rows gathered where the horizontal tracks ran out.
set place_density 0.40
set tap_distance 25

# spare cells
# A set carries one small change: a register with its next-state, clear and read terms, a changed constant, or a
# hold fix. Every register of the level lies within the reach of a set on its own clock.
set spare_reach 30.0
set spare_clocks {clk ctl_clk}
# A set next to a bank took the access tracks of its read data pins and left three routing violations, so sets
# keep 6 um from the edges of the tiles and banks.
set spare_clearance 6.0
# The sets are placed for a reach shorter by the margin, since legalizing moves registers and spares alike.
set spare_legalizing_margin 3.0
set spare_flop SDFHx1_ASAP7_75t_L
set spare_tie TIELOx1_ASAP7_75t_L
set spare_set {
    NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 AND2x2_ASAP7_75t_L 1 OR2x2_ASAP7_75t_L 1 AO21x1_ASAP7_75t_L 1
    OAI21x1_ASAP7_75t_L 1 AO22x1_ASAP7_75t_L 1 XOR2x2_ASAP7_75t_L 1 INVx1_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 2
    TIEHIx1_ASAP7_75t_L 1
}

# clock tree
# Tree wires are estimated on M5, whose resistance is about a third of the platform's clock wire value.
# BUFx4 is left out of the tree, whose long trunk nets it drove a level deeper.
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 30
set clock_max_slew 45
set control_delay_buffer BUFx4_ASAP7_75t_L

# clock groups, with their leads on the registers' mean arrival at SS and the most they may lead by
# A bank's two clock pins load 25 fF each, and its read data leaves 218 ps after its clock. Port registers must
# stay within 30 ps of the mean arrival.
set bank_clock_buffer BUFx12_ASAP7_75t_L
set bank_clock_lead 75
set bank_clock_bound 150
set port_capture_inputs {bundle0_* load_*}
set port_clock_lead 20
set port_clock_bound 26
set clock_tap_reach 80
set clock_tap_rounds 3
# spare flip-flops join tree nets within the reach, adding at most this much wire to any one net
set spare_clock_reach 80
set spare_clock_wire 80

# repair after the tree
set hold_margin 10
set setup_margin 5

# fill
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# scan
# Chains 0 to 31 run through one tile chain each and chain 32 holds the ctl_clk flip-flops.
set scan_chains 33
set tile_chains 4
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set synchronizer_first_stages [list {u_clk_reset_sync.stage\[0\]*} {u_ctl_reset_sync.stage\[0\]*}]

source flow/koper_fma/blocks.tcl
