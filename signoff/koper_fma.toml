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
lib = { slow = "build/fma_slot/views/fma_slot_ss.lib", typical = "build/fma_slot/views/fma_slot_tt.lib", fast = "build/fma_slot/views/fma_slot_ff.lib" }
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
