{
  "top": "eps_top",
  "files": [
    "build/drop_eco/source/rtl/eps_pkg.sv",
    "build/drop_eco/source/rtl/eps_clock_gate.sv",
    "build/drop_eco/source/rtl/eps_sync.sv",
    "build/drop_eco/source/rtl/eps_sram_coef.sv",
    "build/drop_eco/source/rtl/eps_sram_bp.sv",
    "build/drop_eco/source/rtl/eps_rf_desc.sv",
    "build/drop_eco/source/rtl/eps_horner_step.sv",
    "build/drop_eco/source/rtl/eps_interp.sv",
    "build/drop_eco/source/rtl/eps_lane.sv",
    "build/drop_eco/source/rtl/eps_shape_bank.sv",
    "build/drop_eco/source/rtl/eps_phase.sv",
    "build/drop_eco/source/rtl/eps_tile.sv",
    "build/drop_eco/source/rtl/eps_write_guard.sv",
    "build/drop_eco/source/rtl/eps_desc_fifo.sv",
    "build/drop_eco/source/rtl/eps_sequencer.sv",
    "build/drop_eco/source/rtl/eps_shape_table.sv",
    "build/drop_eco/source/rtl/eps_shape_loader.sv",
    "build/drop_eco/source/rtl/eps_reg_bank.sv",
    "build/drop_eco/source/rtl/eps_ring_node.sv",
    "build/drop_eco/source/rtl/eps_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
      "build/drop_eco/source/tb/eps_tb_model.sv",
      "build/drop_eco/source/tb/eps_tb.sv"
    ],
    "inc": [
      "build/drop_eco/source/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload,drop_d1,drop_d2",
      "+test=transitions,loader_window,drop_d3",
      "+test=reset_sample,drop_reset",
      "+test=reset_ring,drop_d4",
      "+test=errors,drop_clear,far_start",
      "+test=ring_access,drop_catch_up",
      "+test=ring_frames,drop_two",
      "+test=table_rewrite,drop_three",
      "+test=scan_guard,drop_queue_full",
      "+test=vectors,drop_same_shape,drop_passed",
      "+test=random +seed=2",
      "+test=ring_handshake,ring_stop_cut_held"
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
      "constraints/eps_top_1100_func.sdc",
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
