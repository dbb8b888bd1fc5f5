`verilator_config
lint_off -rule UNUSEDPARAM -file "*/fma_slot_pkg.sv"
