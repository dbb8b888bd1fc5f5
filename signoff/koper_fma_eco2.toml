include = "signoff/koper_fma.limits.toml"
design = "designs/koper_fma_eco2.json"
patience = 3
related_clocks = [["clk", "ctl_clk"]]

[files]
synth = "build/koper_fma_eco2/synth/netlist.v"
def = "build/koper_fma_eco2/final.def"
gds = "build/koper_fma_eco2/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/koper_fma_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/koper_fma_shift.sdc"]

# The kit's bank view carries placeholder power tables (5.9 mW a bank on the workload). The specification
# takes 1.5 mW for each bank, which [power] adds, so sign-off reads a copy of the view without those tables
# (make views). Its timing is the kit's, and it stays the only view, at the typical corner.
[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]
lib = { typical = "build/views/fakeregfile_128x64.lib" }

[[macro]]
name = "fma_slot"
lef = "build/fma_slot/views/fma_slot.lef"
gds = "build/fma_slot/final.gds"
lib = { slow = "build/fma_slot/views/fma_slot_slow.lib", typical = "build/fma_slot/views/fma_slot_typical.lib", fast = "build/fma_slot/views/fma_slot_fast.lib" }
report = "build/signoff/fma_slot/report.json"


# ECO 2 is made in metal alone on revision 2's final layout, that of ECO 1
[frozen]
start = "build/koper_fma_eco1/final.def"
# The spares that the change joins keep their cells and places, so nothing is excepted: sign-off refuses an
# exception that matches no change.
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched into chains after placement"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "the debug registers are 32-bit words, so the slave ignores the byte address bits"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin of the clk domain, synchronized in both edges by two flip-flops"

[[crossing]]
scheme = "synchroniser"
from = ["ctl_rst_n"]
modes = ["func"]
reason = "asynchronous reset pin of the ctl_clk domain, synchronized in both edges by two flip-flops"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["bundle0_*", "bundle1_*"]
modes = ["shift"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = ["load_*"]
modes = ["shift"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]

[[timing.port]]
name = ["exp_*"]
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["s_axi_*"]
modes = ["shift"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

[power]
workload = "test=workload,seed=1"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
# The change keeps the released grid, so the bumps are those of release 1.2, which make bumps
# (flow/koper_fma/bumps.tcl) generated from its final layout.
sources.VDD = [["M9", 20.620, 23.515], ["M9", 20.620, 27.515], ["M9", 20.620, 31.515], ["M9", 20.620, 35.515], ["M9", 10.620, 23.515], ["M9", 10.620, 27.515], ["M9", 10.620, 31.515], ["M9", 10.620, 35.515], ["M9", 60.620, 23.515], ["M9", 60.620, 27.515], ["M9", 60.620, 31.515], ["M9", 60.620, 35.515], ["M9", 70.620, 23.515], ["M9", 70.620, 27.515], ["M9", 70.620, 31.515], ["M9", 70.620, 35.515], ["M9", 110.620, 23.515], ["M9", 110.620, 27.515], ["M9", 110.620, 31.515], ["M9", 110.620, 35.515], ["M9", 120.620, 23.515], ["M9", 120.620, 27.515], ["M9", 120.620, 31.515], ["M9", 120.620, 35.515], ["M9", 160.620, 23.515], ["M9", 160.620, 27.515], ["M9", 160.620, 31.515], ["M9", 160.620, 35.515], ["M9", 170.620, 23.515], ["M9", 170.620, 27.515], ["M9", 170.620, 31.515], ["M9", 170.620, 35.515], ["M9", 210.620, 23.515], ["M9", 210.620, 27.515], ["M9", 210.620, 31.515], ["M9", 210.620, 35.515], ["M9", 220.620, 23.515], ["M9", 220.620, 27.515], ["M9", 220.620, 31.515], ["M9", 220.620, 35.515], ["M9", 260.620, 23.515], ["M9", 260.620, 27.515], ["M9", 260.620, 31.515], ["M9", 260.620, 35.515], ["M9", 270.620, 23.515], ["M9", 270.620, 27.515], ["M9", 270.620, 31.515], ["M9", 270.620, 35.515], ["M9", 310.620, 23.515], ["M9", 310.620, 27.515], ["M9", 310.620, 31.515], ["M9", 310.620, 35.515], ["M9", 320.620, 23.515], ["M9", 320.620, 27.515], ["M9", 320.620, 31.515], ["M9", 320.620, 35.515], ["M9", 360.620, 23.515], ["M9", 360.620, 27.515], ["M9", 360.620, 31.515], ["M9", 360.620, 35.515], ["M9", 370.620, 23.515], ["M9", 370.620, 27.515], ["M9", 370.620, 31.515], ["M9", 370.620, 35.515], ["M9", 30.620, 73.515], ["M9", 30.620, 77.515], ["M9", 30.620, 81.515], ["M9", 30.620, 85.515], ["M9", 40.620, 73.515], ["M9", 40.620, 77.515], ["M9", 40.620, 81.515], ["M9", 40.620, 85.515], ["M9", 80.620, 73.515], ["M9", 80.620, 77.515], ["M9", 80.620, 81.515], ["M9", 80.620, 85.515], ["M9", 90.620, 73.515], ["M9", 90.620, 77.515], ["M9", 90.620, 81.515], ["M9", 90.620, 85.515], ["M9", 130.620, 73.515], ["M9", 130.620, 77.515], ["M9", 130.620, 81.515], ["M9", 130.620, 85.515], ["M9", 140.620, 73.515], ["M9", 140.620, 77.515], ["M9", 140.620, 81.515], ["M9", 140.620, 85.515], ["M9", 180.620, 73.515], ["M9", 180.620, 77.515], ["M9", 180.620, 81.515], ["M9", 180.620, 85.515], ["M9", 190.620, 73.515], ["M9", 190.620, 77.515], ["M9", 190.620, 81.515], ["M9", 190.620, 85.515], ["M9", 230.620, 73.515], ["M9", 230.620, 77.515], ["M9", 230.620, 81.515], ["M9", 230.620, 85.515], ["M9", 240.620, 73.515], ["M9", 240.620, 77.515], ["M9", 240.620, 81.515], ["M9", 240.620, 85.515], ["M9", 280.620, 73.515], ["M9", 280.620, 77.515], ["M9", 280.620, 81.515], ["M9", 280.620, 85.515], ["M9", 290.620, 73.515], ["M9", 290.620, 77.515], ["M9", 290.620, 81.515], ["M9", 290.620, 85.515], ["M9", 330.620, 73.515], ["M9", 330.620, 77.515], ["M9", 330.620, 81.515], ["M9", 330.620, 85.515], ["M9", 340.620, 73.515], ["M9", 340.620, 77.515], ["M9", 340.620, 81.515], ["M9", 340.620, 85.515], ["M9", 20.620, 123.515], ["M9", 20.620, 127.515], ["M9", 20.620, 131.515], ["M9", 20.620, 135.515], ["M9", 10.620, 123.515], ["M9", 10.620, 127.515], ["M9", 10.620, 131.515], ["M9", 10.620, 135.515], ["M9", 60.620, 123.515], ["M9", 60.620, 127.515], ["M9", 60.620, 131.515], ["M9", 60.620, 135.515], ["M9", 70.620, 123.515], ["M9", 70.620, 127.515], ["M9", 70.620, 131.515], ["M9", 70.620, 135.515], ["M9", 110.620, 123.515], ["M9", 110.620, 127.515], ["M9", 110.620, 131.515], ["M9", 110.620, 135.515], ["M9", 120.620, 123.515], ["M9", 120.620, 127.515], ["M9", 120.620, 131.515], ["M9", 120.620, 135.515], ["M9", 160.620, 123.515], ["M9", 160.620, 127.515], ["M9", 160.620, 131.515], ["M9", 160.620, 135.515], ["M9", 170.620, 123.515], ["M9", 170.620, 127.515], ["M9", 170.620, 131.515], ["M9", 170.620, 135.515], ["M9", 210.620, 123.515], ["M9", 210.620, 127.515], ["M9", 210.620, 131.515], ["M9", 210.620, 135.515], ["M9", 220.620, 123.515], ["M9", 220.620, 127.515], ["M9", 220.620, 131.515], ["M9", 220.620, 135.515], ["M9", 260.620, 123.515], ["M9", 260.620, 127.515], ["M9", 260.620, 131.515], ["M9", 260.620, 135.515], ["M9", 270.620, 123.515], ["M9", 270.620, 127.515], ["M9", 270.620, 131.515], ["M9", 270.620, 135.515], ["M9", 310.620, 123.515], ["M9", 310.620, 127.515], ["M9", 310.620, 131.515], ["M9", 310.620, 135.515], ["M9", 320.620, 123.515], ["M9", 320.620, 127.515], ["M9", 320.620, 131.515], ["M9", 320.620, 135.515], ["M9", 360.620, 123.515], ["M9", 360.620, 127.515], ["M9", 360.620, 131.515], ["M9", 360.620, 135.515], ["M9", 370.620, 123.515], ["M9", 370.620, 127.515], ["M9", 370.620, 131.515], ["M9", 370.620, 135.515]]
sources.VSS = [["M9", 35.620, 23.515], ["M9", 35.620, 27.515], ["M9", 35.620, 31.515], ["M9", 35.620, 35.515], ["M9", 45.620, 23.515], ["M9", 45.620, 27.515], ["M9", 45.620, 31.515], ["M9", 45.620, 35.515], ["M9", 85.620, 23.515], ["M9", 85.620, 27.515], ["M9", 85.620, 31.515], ["M9", 85.620, 35.515], ["M9", 95.620, 23.515], ["M9", 95.620, 27.515], ["M9", 95.620, 31.515], ["M9", 95.620, 35.515], ["M9", 135.620, 23.515], ["M9", 135.620, 27.515], ["M9", 135.620, 31.515], ["M9", 135.620, 35.515], ["M9", 145.620, 23.515], ["M9", 145.620, 27.515], ["M9", 145.620, 31.515], ["M9", 145.620, 35.515], ["M9", 185.620, 23.515], ["M9", 185.620, 27.515], ["M9", 185.620, 31.515], ["M9", 185.620, 35.515], ["M9", 195.620, 23.515], ["M9", 195.620, 27.515], ["M9", 195.620, 31.515], ["M9", 195.620, 35.515], ["M9", 235.620, 23.515], ["M9", 235.620, 27.515], ["M9", 235.620, 31.515], ["M9", 235.620, 35.515], ["M9", 245.620, 23.515], ["M9", 245.620, 27.515], ["M9", 245.620, 31.515], ["M9", 245.620, 35.515], ["M9", 285.620, 23.515], ["M9", 285.620, 27.515], ["M9", 285.620, 31.515], ["M9", 285.620, 35.515], ["M9", 295.620, 23.515], ["M9", 295.620, 27.515], ["M9", 295.620, 31.515], ["M9", 295.620, 35.515], ["M9", 335.620, 23.515], ["M9", 335.620, 27.515], ["M9", 335.620, 31.515], ["M9", 335.620, 35.515], ["M9", 345.620, 23.515], ["M9", 345.620, 27.515], ["M9", 345.620, 31.515], ["M9", 345.620, 35.515], ["M9", 15.620, 73.515], ["M9", 15.620, 77.515], ["M9", 15.620, 81.515], ["M9", 15.620, 85.515], ["M9", 5.620, 73.515], ["M9", 5.620, 77.515], ["M9", 5.620, 81.515], ["M9", 5.620, 85.515], ["M9", 55.620, 73.515], ["M9", 55.620, 77.515], ["M9", 55.620, 81.515], ["M9", 55.620, 85.515], ["M9", 65.620, 73.515], ["M9", 65.620, 77.515], ["M9", 65.620, 81.515], ["M9", 65.620, 85.515], ["M9", 105.620, 73.515], ["M9", 105.620, 77.515], ["M9", 105.620, 81.515], ["M9", 105.620, 85.515], ["M9", 115.620, 73.515], ["M9", 115.620, 77.515], ["M9", 115.620, 81.515], ["M9", 115.620, 85.515], ["M9", 155.620, 73.515], ["M9", 155.620, 77.515], ["M9", 155.620, 81.515], ["M9", 155.620, 85.515], ["M9", 165.620, 73.515], ["M9", 165.620, 77.515], ["M9", 165.620, 81.515], ["M9", 165.620, 85.515], ["M9", 205.620, 73.515], ["M9", 205.620, 77.515], ["M9", 205.620, 81.515], ["M9", 205.620, 85.515], ["M9", 215.620, 73.515], ["M9", 215.620, 77.515], ["M9", 215.620, 81.515], ["M9", 215.620, 85.515], ["M9", 255.620, 73.515], ["M9", 255.620, 77.515], ["M9", 255.620, 81.515], ["M9", 255.620, 85.515], ["M9", 265.620, 73.515], ["M9", 265.620, 77.515], ["M9", 265.620, 81.515], ["M9", 265.620, 85.515], ["M9", 305.620, 73.515], ["M9", 305.620, 77.515], ["M9", 305.620, 81.515], ["M9", 305.620, 85.515], ["M9", 315.620, 73.515], ["M9", 315.620, 77.515], ["M9", 315.620, 81.515], ["M9", 315.620, 85.515], ["M9", 355.620, 73.515], ["M9", 355.620, 77.515], ["M9", 355.620, 81.515], ["M9", 355.620, 85.515], ["M9", 365.620, 73.515], ["M9", 365.620, 77.515], ["M9", 365.620, 81.515], ["M9", 365.620, 85.515], ["M9", 35.620, 123.515], ["M9", 35.620, 127.515], ["M9", 35.620, 131.515], ["M9", 35.620, 135.515], ["M9", 45.620, 123.515], ["M9", 45.620, 127.515], ["M9", 45.620, 131.515], ["M9", 45.620, 135.515], ["M9", 85.620, 123.515], ["M9", 85.620, 127.515], ["M9", 85.620, 131.515], ["M9", 85.620, 135.515], ["M9", 95.620, 123.515], ["M9", 95.620, 127.515], ["M9", 95.620, 131.515], ["M9", 95.620, 135.515], ["M9", 135.620, 123.515], ["M9", 135.620, 127.515], ["M9", 135.620, 131.515], ["M9", 135.620, 135.515], ["M9", 145.620, 123.515], ["M9", 145.620, 127.515], ["M9", 145.620, 131.515], ["M9", 145.620, 135.515], ["M9", 185.620, 123.515], ["M9", 185.620, 127.515], ["M9", 185.620, 131.515], ["M9", 185.620, 135.515], ["M9", 195.620, 123.515], ["M9", 195.620, 127.515], ["M9", 195.620, 131.515], ["M9", 195.620, 135.515], ["M9", 235.620, 123.515], ["M9", 235.620, 127.515], ["M9", 235.620, 131.515], ["M9", 235.620, 135.515], ["M9", 245.620, 123.515], ["M9", 245.620, 127.515], ["M9", 245.620, 131.515], ["M9", 245.620, 135.515], ["M9", 285.620, 123.515], ["M9", 285.620, 127.515], ["M9", 285.620, 131.515], ["M9", 285.620, 135.515], ["M9", 295.620, 123.515], ["M9", 295.620, 127.515], ["M9", 295.620, 131.515], ["M9", 295.620, 135.515], ["M9", 335.620, 123.515], ["M9", 335.620, 127.515], ["M9", 335.620, 131.515], ["M9", 335.620, 135.515], ["M9", 345.620, 123.515], ["M9", 345.620, 127.515], ["M9", 345.620, 131.515], ["M9", 345.620, 135.515]]
