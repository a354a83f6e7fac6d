{
  "top": "eps_top",
  "files": [
    "rtl/eps_pkg.sv",
    "rtl/eps_clock_gate.sv",
    "rtl/eps_sync.sv",
    "rtl/eps_sram_coef.sv",
    "rtl/eps_sram_bp.sv",
    "rtl/eps_rf_desc.sv",
    "rtl/eps_horner_step.sv",
    "rtl/eps_interp.sv",
    "rtl/eps_lane.sv",
    "rtl/eps_shape_bank.sv",
    "rtl/eps_phase.sv",
    "rtl/eps_tile.sv",
    "rtl/eps_write_guard.sv",
    "rtl/eps_desc_fifo.sv",
    "build/eco_loader/source/rtl/eps_sequencer.sv",
    "rtl/eps_shape_table.sv",
    "build/eco_loader/source/rtl/eps_shape_loader.sv",
    "build/eco_loader/source/rtl/eps_reg_bank.sv",
    "build/eco_loader/source/rtl/eps_ring_node.sv",
    "build/eco_loader/source/rtl/eps_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "eps_tb",
    "files": [
      "tb/eps_tb_model.sv",
      "build/eco_loader/source/tb/eps_tb.sv"
    ],
    "inc": [
      "build/eco_loader/source/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=transitions,loader_window,catch_up_spacing,catch_up_three_drops,drop_d1,drop_d2,drop_d3,drop_d4,drop_two,drop_three,drop_same_shape,drop_passed,drop_reset,drop_clear,drop_queue_full,drop_catch_up,far_start",
      "+test=reset_sample",
      "+test=reset_ring",
      "+test=errors",
      "+test=ring_access",
      "+test=ring_frames",
      "+test=table_rewrite",
      "+test=scan_guard",
      "+test=vectors",
      "+test=random +seed=2",
      "+test=ring_handshake"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/eps_model.py",
  "macros": [
    "eps_tile",
    "fakeram_256x64",
    "fakeram_32x46",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/eps_top_func.sdc",
      "constraints/eps_top_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 16
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "PACE-lite: Compact and Efficient Piecewise Polynomial Approximation for Transformer Nonlinearity Acceleration (slides)"
    ]
  }
}
