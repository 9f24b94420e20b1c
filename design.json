{
  "top": "thornback",
  "files": [
    "rtl/acc_bank.sv",
    "rtl/acc_lane.sv",
    "rtl/ahb_if.sv",
    "rtl/basis.sv",
    "rtl/canceller.sv",
    "rtl/cap_buf.sv",
    "rtl/capture.sv",
    "rtl/clk_gate.sv",
    "rtl/cmul_cs.sv",
    "rtl/coef_bank.sv",
    "rtl/coef_store.sv",
    "rtl/csa_tree.sv",
    "rtl/est_fifo.sv",
    "rtl/float_greater.sv",
    "rtl/fp_add.sv",
    "rtl/fp_from_int.sv",
    "rtl/fp_mul.sv",
    "rtl/fp_recip.sv",
    "rtl/fp_to_fixed.sv",
    "rtl/prefix_adder.sv",
    "rtl/regs.sv",
    "rtl/solver.sv",
    "rtl/sync_bit.sv",
    "rtl/thornback.sv",
    "rtl/update_ctrl.sv",
    "rtl/macros/fakeram7_64x256.sv",
    "rtl/macros/fakeram_256x64.sv",
    "rtl/macros/fakeregfile_128x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "thornback_tb",
    "files": [
      "tb/thornback_tb_pkg.sv",
      "tb/thornback_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload_regs.hex",
      "tests/cases/workload_plan.hex",
      "tests/cases/workload_tx.hex",
      "tests/cases/workload_rx.hex",
      "tests/cases/workload_clean.hex",
      "tests/cases/workload_expect.hex",
      "tests/cases/fullscale_regs.hex",
      "tests/cases/fullscale_plan.hex",
      "tests/cases/fullscale_tx.hex",
      "tests/cases/fullscale_rx.hex",
      "tests/cases/fullscale_clean.hex",
      "tests/cases/fullscale_expect.hex",
      "tests/cases/grid_regs.hex",
      "tests/cases/grid_plan.hex",
      "tests/cases/grid_tx.hex",
      "tests/cases/grid_rx.hex",
      "tests/cases/grid_clean.hex",
      "tests/cases/grid_expect.hex",
      "tests/cases/worstcase_regs.hex",
      "tests/cases/worstcase_plan.hex",
      "tests/cases/worstcase_tx.hex",
      "tests/cases/worstcase_rx.hex",
      "tests/cases/worstcase_clean.hex",
      "tests/cases/worstcase_expect.hex"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=worstcase",
      "+test=stream",
      "+test=swap",
      "+test=core_reset",
      "+test=reset_ahb",
      "+test=tone",
      "+test=singular",
      "+test=continuity",
      "+test=registers",
      "+test=recapture",
      "+test=grid"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/thornback_model/__init__.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/thornback_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
