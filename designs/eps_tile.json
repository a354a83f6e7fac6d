{
  "top": "eps_tile",
  "files": [
    "rtl/eps_pkg.sv",
    "rtl/eps_clock_gate.sv",
    "rtl/eps_horner_step.sv",
    "rtl/eps_interp.sv",
    "rtl/eps_lane.sv",
    "rtl/eps_shape_bank.sv",
    "rtl/eps_phase.sv",
    "rtl/eps_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "eps_tb",
    "files": [
      "rtl/eps_sync.sv",
      "rtl/eps_sram_coef.sv",
      "rtl/eps_sram_bp.sv",
      "rtl/eps_rf_desc.sv",
      "rtl/eps_write_guard.sv",
      "rtl/eps_desc_fifo.sv",
      "rtl/eps_sequencer.sv",
      "rtl/eps_shape_table.sv",
      "rtl/eps_shape_loader.sv",
      "rtl/eps_reg_bank.sv",
      "rtl/eps_ring_node.sv",
      "rtl/eps_top.sv",
      "tb/eps_tb_model.sv",
      "tb/eps_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=transitions",
      "+test=loader_window",
      "+test=reset_sample",
      "+test=reset_ring",
      "+test=errors",
      "+test=ring_access",
      "+test=ring_frames",
      "+test=table_rewrite",
      "+test=scan_guard",
      "+test=vectors",
      "+test=random +seed=2"
    ],
    "instance": "dut.g_tile[0].u_tile"
  },
  "spec": "doc/spec.rst",
  "model": "model/eps_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/eps_tile_func.sdc",
      "constraints/eps_tile_shift.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "PACE-lite: Compact and Efficient Piecewise Polynomial Approximation for Transformer Nonlinearity Acceleration (slides)"
    ]
  }
}
