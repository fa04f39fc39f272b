{
  "top": "tsm_slice",
  "files": [
    "rtl/tsm_pkg.sv",
    "rtl/tsm_order_select.sv",
    "rtl/tsm_sram_256x64.sv",
    "rtl/tsm_write_buffer.sv",
    "rtl/tsm_cluster_queues.sv",
    "rtl/tsm_slice_counters.sv",
    "rtl/tsm_time_corrector.sv",
    "rtl/tsm_rate_multiplier.sv",
    "rtl/tsm_flit_decoder.sv",
    "rtl/tsm_clock_gate.sv",
    "rtl/tsm_skid_fifo.sv",
    "rtl/tsm_flit_syndrome.sv",
    "rtl/tsm_slice_front.sv",
    "rtl/tsm_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "trace_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "trace_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tsm_tb",
    "files": [
      "rtl/tsm_apb_slave.sv",
      "rtl/tsm_sync2.sv",
      "rtl/tsm_register_block.sv",
      "rtl/tsm_time_base.sv",
      "rtl/tsm_regfile_128x64.sv",
      "rtl/tsm_egress_buffer.sv",
      "rtl/tsm_time_compare.sv",
      "rtl/tsm_release_select.sv",
      "rtl/tsm_candidate_fifo.sv",
      "rtl/tsm_merger.sv",
      "rtl/tsm_ingress_port.sv",
      "rtl/tsm_reset_sync.sv",
      "rtl/tsm_top.sv",
      "model/tsm_reference.sv",
      "tb/tsm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 20,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=rate",
      "+test=resync",
      "+test=order",
      "+test=late_horizon",
      "+test=ecc",
      "+test=backpressure",
      "+test=backlog",
      "+test=apb",
      "+test=reset",
      "+test=reset_sweep"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tsm_reference.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tsm_slice/config.mk",
    "sdc": [
      "constraints/tsm_slice.func.sdc"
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
