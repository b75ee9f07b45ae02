{
  "top": "are_top",
  "files": [
    "build/rev_b/rtl/are_pkg.sv",
    "build/rev_b/rtl/are_block_max.sv",
    "build/rev_b/rtl/are_clock_gate.sv",
    "build/rev_b/rtl/are_config.sv",
    "build/rev_b/rtl/are_e4m3_round.sv",
    "build/rev_b/rtl/are_egress_fifo.sv",
    "build/rev_b/rtl/are_fifo_ram.sv",
    "build/rev_b/rtl/are_frame.sv",
    "build/rev_b/rtl/are_header_fifo.sv",
    "build/rev_b/rtl/are_header_pipe.sv",
    "build/rev_b/rtl/are_lane_align.sv",
    "build/rev_b/rtl/are_lane_sum.sv",
    "build/rev_b/rtl/are_leading_one.sv",
    "build/rev_b/rtl/are_link_core.sv",
    "build/rev_b/rtl/are_link_remote.sv",
    "build/rev_b/rtl/are_normalize.sv",
    "build/rev_b/rtl/are_pop_control.sv",
    "build/rev_b/rtl/are_port_rx.sv",
    "build/rev_b/rtl/are_quantum_shift.sv",
    "build/rev_b/rtl/are_random_source.sv",
    "build/rev_b/rtl/are_requant.sv",
    "build/rev_b/rtl/are_requant_ctrl.sv",
    "build/rev_b/rtl/are_reset_ctrl.sv",
    "build/rev_b/rtl/are_reset_sync.sv",
    "build/rev_b/rtl/are_resid_align.sv",
    "build/rev_b/rtl/are_resid_inbound.sv",
    "build/rev_b/rtl/are_resid_outbound.sv",
    "build/rev_b/rtl/are_resid_ram.sv",
    "build/rev_b/rtl/are_round.sv",
    "build/rev_b/rtl/are_round_up.sv",
    "build/rev_b/rtl/are_seed_load.sv",
    "build/rev_b/rtl/are_slice.sv",
    "build/rev_b/rtl/are_slice_lane.sv",
    "build/rev_b/rtl/are_slice_read.sv",
    "build/rev_b/rtl/are_slice_write.sv",
    "build/rev_b/rtl/are_sync.sv",
    "build/rev_b/rtl/are_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "d2d0_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "d2d1_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "d2d2_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "d2d3_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "d2d0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "d2d1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "d2d2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "d2d3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "are_tb",
    "files": [
      "build/rev_b/tb/are_tb_pkg.sv",
      "build/rev_b/tb/are_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=numerics",
      "+test=buckets +then=bucket_rate",
      "+test=config",
      "+test=tags +then=residual_reset",
      "+test=port_reset",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=stalls +then=answer_rate",
      "+test=credits +then=group_rate",
      "+test=restart",
      "+test=overlap"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/are_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "are_slice",
    "are_requant"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/are_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
