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
