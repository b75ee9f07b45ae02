{
  "top": "are_requant",
  "files": [
    "build/rev_b/rtl/are_pkg.sv",
    "build/rev_b/rtl/are_block_max.sv",
    "build/rev_b/rtl/are_clock_gate.sv",
    "build/rev_b/rtl/are_e4m3_round.sv",
    "build/rev_b/rtl/are_frame.sv",
    "build/rev_b/rtl/are_leading_one.sv",
    "build/rev_b/rtl/are_normalize.sv",
    "build/rev_b/rtl/are_quantum_shift.sv",
    "build/rev_b/rtl/are_random_source.sv",
    "build/rev_b/rtl/are_requant.sv",
    "build/rev_b/rtl/are_requant_ctrl.sv",
    "build/rev_b/rtl/are_resid_align.sv",
    "build/rev_b/rtl/are_resid_inbound.sv",
    "build/rev_b/rtl/are_resid_outbound.sv",
    "build/rev_b/rtl/are_resid_ram.sv",
    "build/rev_b/rtl/are_round.sv",
    "build/rev_b/rtl/are_round_up.sv",
    "build/rev_b/rtl/are_seed_load.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "are_tb",
    "files": [
      "build/rev_b/rtl/are_config.sv",
      "build/rev_b/rtl/are_egress_fifo.sv",
      "build/rev_b/rtl/are_fifo_ram.sv",
      "build/rev_b/rtl/are_header_fifo.sv",
      "build/rev_b/rtl/are_header_pipe.sv",
      "build/rev_b/rtl/are_lane_align.sv",
      "build/rev_b/rtl/are_lane_sum.sv",
      "build/rev_b/rtl/are_link_core.sv",
      "build/rev_b/rtl/are_link_remote.sv",
      "build/rev_b/rtl/are_pop_control.sv",
      "build/rev_b/rtl/are_port_rx.sv",
      "build/rev_b/rtl/are_reset_ctrl.sv",
      "build/rev_b/rtl/are_reset_sync.sv",
      "build/rev_b/rtl/are_slice.sv",
      "build/rev_b/rtl/are_slice_lane.sv",
      "build/rev_b/rtl/are_slice_read.sv",
      "build/rev_b/rtl/are_slice_write.sv",
      "build/rev_b/rtl/are_sync.sv",
      "build/rev_b/rtl/are_top.sv",
      "build/rev_b/tb/are_tb_pkg.sv",
      "build/rev_b/tb/are_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_requant",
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
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/are_requant.func.sdc"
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
