{
  "top": "koper_fma",
  "files": [
    "rtl/koper_pkg.sv",
    "rtl/fma_slot_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/slot_align.sv",
    "rtl/slot_booth_tree.sv",
    "rtl/slot_bypass.sv",
    "rtl/slot_csa32.sv",
    "rtl/slot_csa42.sv",
    "rtl/slot_lza.sv",
    "rtl/slot_lzc.sv",
    "rtl/slot_normalize.sv",
    "rtl/slot_prefix_adder.sv",
    "rtl/slot_round.sv",
    "rtl/slot_special.sv",
    "rtl/slot_status.sv",
    "rtl/slot_trailing.sv",
    "rtl/fma_slot.sv",
    "rtl/debug_slave.sv",
    "rtl/decode.sv",
    "rtl/export_unit.sv",
    "rtl/gang_align.sv",
    "rtl/gang_compress.sv",
    "rtl/gang_csa42.sv",
    "rtl/gang_limit.sv",
    "rtl/gang_network.sv",
    "rtl/gang_normalize.sv",
    "rtl/gang_round.sv",
    "rtl/gang_trailing_zeros.sv",
    "rtl/gang_unpack.sv",
    "rtl/koper_fma.sv",
    "rtl/load_path.sv",
    "rtl/load_queue.sv",
    "rtl/operand_feeder.sv",
    "rtl/regfile_bank.sv",
    "rtl/reset_sync.sv",
    "rtl/status_regs.sv",
    "rtl/writeback.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "ctl_clk",
      "period_ns": 1.875,
      "target_ns": 1.875
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "koper_fma_tb",
    "files": [
      "model/koper_model_pkg.sv",
      "tb/koper_tb_pkg.sv",
      "tb/koper_fma_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=fp32_random +seed=1",
      "+test=fp64_random +seed=2",
      "+test=mixed +seed=3",
      "+test=dependency +seed=4",
      "+test=errors +seed=5",
      "+test=export +seed=6",
      "+test=axi +seed=7",
      "+test=reset +seed=8",
      "+test=reset_random +seed=9",
      "+test=stress +seed=10",
      "+test=stress +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/koper_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fma_slot"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/koper_fma/setup.tcl",
    "sdc": [
      "constraints/koper_fma_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
