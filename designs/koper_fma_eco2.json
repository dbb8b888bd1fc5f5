{
  "top": "koper_fma",
  "files": [
    "build/eco2/src/rtl/koper_pkg.sv",
    "build/eco2/src/rtl/fma_slot_pkg.sv",
    "build/eco2/src/rtl/clock_gate.sv",
    "build/eco2/src/rtl/slot_align.sv",
    "build/eco2/src/rtl/slot_booth_tree.sv",
    "build/eco2/src/rtl/slot_bypass.sv",
    "build/eco2/src/rtl/slot_csa32.sv",
    "build/eco2/src/rtl/slot_csa42.sv",
    "build/eco2/src/rtl/slot_lza.sv",
    "build/eco2/src/rtl/slot_lzc.sv",
    "build/eco2/src/rtl/slot_normalize.sv",
    "build/eco2/src/rtl/slot_prefix_adder.sv",
    "build/eco2/src/rtl/slot_round.sv",
    "build/eco2/src/rtl/slot_special.sv",
    "build/eco2/src/rtl/slot_status.sv",
    "build/eco2/src/rtl/slot_trailing.sv",
    "build/eco2/src/rtl/fma_slot.sv",
    "build/eco2/src/rtl/debug_slave.sv",
    "build/eco2/src/rtl/decode.sv",
    "build/eco2/src/rtl/export_unit.sv",
    "build/eco2/src/rtl/gang_align.sv",
    "build/eco2/src/rtl/gang_compress.sv",
    "build/eco2/src/rtl/gang_csa42.sv",
    "build/eco2/src/rtl/gang_limit.sv",
    "build/eco2/src/rtl/gang_network.sv",
    "build/eco2/src/rtl/gang_normalize.sv",
    "build/eco2/src/rtl/gang_round.sv",
    "build/eco2/src/rtl/gang_trailing_zeros.sv",
    "build/eco2/src/rtl/gang_unpack.sv",
    "build/eco2/src/rtl/koper_fma.sv",
    "build/eco2/src/rtl/load_path.sv",
    "build/eco2/src/rtl/load_queue.sv",
    "build/eco2/src/rtl/operand_feeder.sv",
    "build/eco2/src/rtl/regfile_bank.sv",
    "build/eco2/src/rtl/reset_sync.sv",
    "build/eco2/src/rtl/status_regs.sv",
    "build/eco2/src/rtl/writeback.sv"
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
      "build/eco2/src/model/koper_model_pkg.sv",
      "build/eco2/src/tb/koper_tb_pkg.sv",
      "build/eco2/src/tb/koper_fma_tb.sv"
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
      "+test=reset_accept +seed=13",
      "+test=stress +seed=10",
      "+test=timeout_error +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco2/src/model/koper_model_pkg.sv",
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
