include = "signoff/koper_fma.limits.toml"
design = "designs/koper_fma.json"
patience = 3
related_clocks = [["clk", "ctl_clk"]]

[files]
synth = "build/koper_fma/synth/netlist.v"
def = "build/koper_fma/final.def"
gds = "build/koper_fma/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/koper_fma_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/koper_fma_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

[[macro]]
name = "fma_slot"
lef = "build/fma_slot/views/fma_slot.lef"
gds = "build/fma_slot/final.gds"
lib = { slow = "build/fma_slot/views/fma_slot_slow.lib", typical = "build/fma_slot/views/fma_slot_typical.lib", fast = "build/fma_slot/views/fma_slot_fast.lib" }
report = "build/signoff/fma_slot/report.json"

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
# Bumps: each rail has one every 50 um, the two rails offset by half a pitch, and each feeds the rail's
# nearest M9 strap at five points across its 16 um pad, as the drop analysis of the final layout places them.
sources.VDD = [["M9", 18.120, 17.000], ["M9", 18.120, 21.000], ["M9", 18.120, 25.000], ["M9", 18.120, 29.000], ["M9", 18.120, 33.000], ["M9", 68.120, 17.000], ["M9", 68.120, 21.000], ["M9", 68.120, 25.000], ["M9", 68.120, 29.000], ["M9", 68.120, 33.000], ["M9", 118.120, 17.000], ["M9", 118.120, 21.000], ["M9", 118.120, 25.000], ["M9", 118.120, 29.000], ["M9", 118.120, 33.000], ["M9", 168.120, 17.000], ["M9", 168.120, 21.000], ["M9", 168.120, 25.000], ["M9", 168.120, 29.000], ["M9", 168.120, 33.000], ["M9", 218.120, 17.000], ["M9", 218.120, 21.000], ["M9", 218.120, 25.000], ["M9", 218.120, 29.000], ["M9", 218.120, 33.000], ["M9", 268.120, 17.000], ["M9", 268.120, 21.000], ["M9", 268.120, 25.000], ["M9", 268.120, 29.000], ["M9", 268.120, 33.000], ["M9", 318.120, 17.000], ["M9", 318.120, 21.000], ["M9", 318.120, 25.000], ["M9", 318.120, 29.000], ["M9", 318.120, 33.000], ["M9", 368.120, 17.000], ["M9", 368.120, 21.000], ["M9", 368.120, 25.000], ["M9", 368.120, 29.000], ["M9", 368.120, 33.000], ["M9", 18.120, 67.000], ["M9", 18.120, 71.000], ["M9", 18.120, 75.000], ["M9", 18.120, 79.000], ["M9", 18.120, 83.000], ["M9", 68.120, 67.000], ["M9", 68.120, 71.000], ["M9", 68.120, 75.000], ["M9", 68.120, 79.000], ["M9", 68.120, 83.000], ["M9", 118.120, 67.000], ["M9", 118.120, 71.000], ["M9", 118.120, 75.000], ["M9", 118.120, 79.000], ["M9", 118.120, 83.000], ["M9", 168.120, 67.000], ["M9", 168.120, 71.000], ["M9", 168.120, 75.000], ["M9", 168.120, 79.000], ["M9", 168.120, 83.000], ["M9", 218.120, 67.000], ["M9", 218.120, 71.000], ["M9", 218.120, 75.000], ["M9", 218.120, 79.000], ["M9", 218.120, 83.000], ["M9", 268.120, 67.000], ["M9", 268.120, 71.000], ["M9", 268.120, 75.000], ["M9", 268.120, 79.000], ["M9", 268.120, 83.000], ["M9", 318.120, 67.000], ["M9", 318.120, 71.000], ["M9", 318.120, 75.000], ["M9", 318.120, 79.000], ["M9", 318.120, 83.000], ["M9", 368.120, 67.000], ["M9", 368.120, 71.000], ["M9", 368.120, 75.000], ["M9", 368.120, 79.000], ["M9", 368.120, 83.000], ["M9", 18.120, 117.000], ["M9", 18.120, 121.000], ["M9", 18.120, 125.000], ["M9", 18.120, 129.000], ["M9", 18.120, 133.000], ["M9", 68.120, 117.000], ["M9", 68.120, 121.000], ["M9", 68.120, 125.000], ["M9", 68.120, 129.000], ["M9", 68.120, 133.000], ["M9", 118.120, 117.000], ["M9", 118.120, 121.000], ["M9", 118.120, 125.000], ["M9", 118.120, 129.000], ["M9", 118.120, 133.000], ["M9", 168.120, 117.000], ["M9", 168.120, 121.000], ["M9", 168.120, 125.000], ["M9", 168.120, 129.000], ["M9", 168.120, 133.000], ["M9", 218.120, 117.000], ["M9", 218.120, 121.000], ["M9", 218.120, 125.000], ["M9", 218.120, 129.000], ["M9", 218.120, 133.000], ["M9", 268.120, 117.000], ["M9", 268.120, 121.000], ["M9", 268.120, 125.000], ["M9", 268.120, 129.000], ["M9", 268.120, 133.000], ["M9", 318.120, 117.000], ["M9", 318.120, 121.000], ["M9", 318.120, 125.000], ["M9", 318.120, 129.000], ["M9", 318.120, 133.000], ["M9", 368.120, 117.000], ["M9", 368.120, 121.000], ["M9", 368.120, 125.000], ["M9", 368.120, 129.000], ["M9", 368.120, 133.000]]
sources.VSS = [["M9", 55.620, 29.500], ["M9", 55.620, 33.500], ["M9", 55.620, 37.500], ["M9", 55.620, 41.500], ["M9", 55.620, 45.500], ["M9", 105.620, 29.500], ["M9", 105.620, 33.500], ["M9", 105.620, 37.500], ["M9", 105.620, 41.500], ["M9", 105.620, 45.500], ["M9", 155.620, 29.500], ["M9", 155.620, 33.500], ["M9", 155.620, 37.500], ["M9", 155.620, 41.500], ["M9", 155.620, 45.500], ["M9", 205.620, 29.500], ["M9", 205.620, 33.500], ["M9", 205.620, 37.500], ["M9", 205.620, 41.500], ["M9", 205.620, 45.500], ["M9", 255.620, 29.500], ["M9", 255.620, 33.500], ["M9", 255.620, 37.500], ["M9", 255.620, 41.500], ["M9", 255.620, 45.500], ["M9", 305.620, 29.500], ["M9", 305.620, 33.500], ["M9", 305.620, 37.500], ["M9", 305.620, 41.500], ["M9", 305.620, 45.500], ["M9", 355.620, 29.500], ["M9", 355.620, 33.500], ["M9", 355.620, 37.500], ["M9", 355.620, 41.500], ["M9", 355.620, 45.500], ["M9", 55.620, 79.500], ["M9", 55.620, 83.500], ["M9", 55.620, 87.500], ["M9", 55.620, 91.500], ["M9", 55.620, 95.500], ["M9", 105.620, 79.500], ["M9", 105.620, 83.500], ["M9", 105.620, 87.500], ["M9", 105.620, 91.500], ["M9", 105.620, 95.500], ["M9", 155.620, 79.500], ["M9", 155.620, 83.500], ["M9", 155.620, 87.500], ["M9", 155.620, 91.500], ["M9", 155.620, 95.500], ["M9", 205.620, 79.500], ["M9", 205.620, 83.500], ["M9", 205.620, 87.500], ["M9", 205.620, 91.500], ["M9", 205.620, 95.500], ["M9", 255.620, 79.500], ["M9", 255.620, 83.500], ["M9", 255.620, 87.500], ["M9", 255.620, 91.500], ["M9", 255.620, 95.500], ["M9", 305.620, 79.500], ["M9", 305.620, 83.500], ["M9", 305.620, 87.500], ["M9", 305.620, 91.500], ["M9", 305.620, 95.500], ["M9", 355.620, 79.500], ["M9", 355.620, 83.500], ["M9", 355.620, 87.500], ["M9", 355.620, 91.500], ["M9", 355.620, 95.500], ["M9", 55.620, 129.500], ["M9", 55.620, 133.500], ["M9", 55.620, 137.500], ["M9", 55.620, 141.500], ["M9", 55.620, 145.500], ["M9", 105.620, 129.500], ["M9", 105.620, 133.500], ["M9", 105.620, 137.500], ["M9", 105.620, 141.500], ["M9", 105.620, 145.500], ["M9", 155.620, 129.500], ["M9", 155.620, 133.500], ["M9", 155.620, 137.500], ["M9", 155.620, 141.500], ["M9", 155.620, 145.500], ["M9", 205.620, 129.500], ["M9", 205.620, 133.500], ["M9", 205.620, 137.500], ["M9", 205.620, 141.500], ["M9", 205.620, 145.500], ["M9", 255.620, 129.500], ["M9", 255.620, 133.500], ["M9", 255.620, 137.500], ["M9", 255.620, 141.500], ["M9", 255.620, 145.500], ["M9", 305.620, 129.500], ["M9", 305.620, 133.500], ["M9", 305.620, 137.500], ["M9", 305.620, 141.500], ["M9", 305.620, 145.500], ["M9", 355.620, 129.500], ["M9", 355.620, 133.500], ["M9", 355.620, 137.500], ["M9", 355.620, 141.500], ["M9", 355.620, 145.500]]
