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

# scan
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set synchronizer_first_stages {u_clk_reset_sync.stage\[0\]* u_ctl_reset_sync.stage\[0\]*}
