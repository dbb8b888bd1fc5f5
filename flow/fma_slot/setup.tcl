set design_top fma_slot
set clock_port clk
set reset_ports {rst}
set hardened_blocks {}

# threshold voltages
# Synthesis maps to LVT alone. Timing repair after placement may swap to SLVT, up to the share below.
set synth_vts {LVT}
set layout_vts {LVT SLVT}
set slvt_max_share 0.28

# corners by stage
# Placement times the slow corner alone. From the clock tree on, the slow and fast corners are loaded
# together, so that setup and hold are repaired in one session.
set place_corners {slow}
set repair_corners {slow fast}
set final_corners {slow typical fast}

# floorplan
set target_utilization 0.62
set aspect_height_over_width 0.5
set core_margin_rows 4
set min_routing_layer M2
set max_routing_layer M6
set clock_min_layer M4
set routing_adjustment 0.25

# pins by edge
# The spine groups run west to east along the south edge. Words of one group are interleaved bit by bit
# (least significant bit westmost), so that each bit slice of the gang network and the operand feeder meets
# its pins in one column.
set pin_layer_south M5
set pin_layer_side M4
set pin_edges {
    south {
        {op_valid op_thread op_fp64 op_variant op_r1 op_pair op_dst op_src_a op_src_b op_src_c}
        {op_a op_b op_c}
        {clk rst scan_en scan_in scan_out stat_clear}
        {gang_pp_sum gang_pp_carry}
        {gang_sec_a gang_sec_b gang_sec_sum}
        {gang_sec_lz gang_sec_lo}
        {res_value}
        {res_valid res_thread res_pair res_dst res_flags stat_ops stat_flags}
    }
    west {{cy_in}}
    east {{cy_out}}
}
set interleaved_groups {{op_a op_b op_c} {gang_pp_sum gang_pp_carry} {gang_sec_a gang_sec_b gang_sec_sum}}

# carry pins sit at this share of the die height, on both short edges
set carry_pin_height 0.25

# power grid
set grid_top_layer M6
set grid_pin_layer M6

# placement
set place_density 0.70
set tap_distance 25

# spare cells
# A set carries one small change: a register with its next-state, clear and read terms, a changed constant, or a
# hold fix. Every register of the level lies within the reach of a set on its own clock.
set spare_reach 25.0
set spare_clocks {clk}
set spare_clearance 0.0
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
# The tree is estimated on M5, whose resistance is about a third of the platform's clock wire value.
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 25
set clock_max_slew 45

# repair after the tree
set hold_margin 10
set setup_margin 5

# fill
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# scan
set scan_chains 4
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set synchronizer_first_stages {}
