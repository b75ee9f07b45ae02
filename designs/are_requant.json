{
  "top": "are_requant",
  "files": [
    "rtl/are_pkg.sv",
    "rtl/are_block_max.sv",
    "rtl/are_clock_gate.sv",
    "rtl/are_e4m3_round.sv",
    "rtl/are_frame.sv",
    "rtl/are_leading_one.sv",
    "rtl/are_normalize.sv",
    "rtl/are_quantum_shift.sv",
    "rtl/are_requant.sv",
    "rtl/are_requant_ctrl.sv",
    "rtl/are_resid_align.sv",
    "rtl/are_resid_inbound.sv",
    "rtl/are_resid_outbound.sv",
    "rtl/are_resid_ram.sv",
    "rtl/are_round.sv"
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
      "rtl/are_config.sv",
      "rtl/are_egress_fifo.sv",
      "rtl/are_fifo_ram.sv",
      "rtl/are_header_fifo.sv",
      "rtl/are_header_pipe.sv",
      "rtl/are_lane_align.sv",
      "rtl/are_lane_sum.sv",
      "rtl/are_link_core.sv",
      "rtl/are_link_remote.sv",
      "rtl/are_pop_control.sv",
      "rtl/are_port_rx.sv",
      "rtl/are_reset_ctrl.sv",
      "rtl/are_reset_sync.sv",
      "rtl/are_slice.sv",
      "rtl/are_slice_lane.sv",
      "rtl/are_slice_read.sv",
      "rtl/are_slice_write.sv",
      "rtl/are_sync.sv",
      "rtl/are_top.sv",
      "tb/are_tb_pkg.sv",
      "tb/are_tb.sv"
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
