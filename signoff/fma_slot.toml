include = "signoff/fma_slot.limits.toml"
design = "designs/fma_slot.json"

[files]
synth = "build/fma_slot/synth/netlist.v"
def = "build/fma_slot/final.def"
gds = "build/fma_slot/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fma_slot_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fma_slot_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched into chains after placement"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["op_*", "rst", "stat_clear", "scan_in*"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["gang_sec_a*", "gang_sec_b*"]
input_ns = [0.0, 0.15]

[[timing.port]]
name = ["cy_in"]
input_ns = [0.0, 0.43]

[[timing.port]]
name = ["cy_out"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["gang_pp_*", "gang_sec_sum*", "gang_sec_lz*", "gang_sec_lo*"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["res_*", "stat_ops*", "stat_flags*", "scan_out*"]
output_ns = [0.0, 0.5]
