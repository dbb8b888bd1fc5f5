`verilator_config
lint_off -rule UNUSEDPARAM -file "*/koper_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/fma_slot.sv" -match "*'scan_in'*"
lint_off -rule UNUSEDSIGNAL -file "*/fma_slot.sv" -match "*'adder_sum'[75:74]*"
lint_off -rule UNUSEDSIGNAL -file "*/slot_round.sv" -match "*'rounded'[23]*"
lint_off -rule UNUSEDSIGNAL -file "*/slot_lzc.sv" -match "*'found'[1]*"
lint_off -rule PINCONNECTEMPTY -file "*/fma_slot.sv" -match "*'group_*'*"
