{
  "top": "ipr_pipe",
  "files": [
    "rtl/ipr_pipe.sv",
    "rtl/pipe_ingress.sv",
    "rtl/pipe_horizon.sv",
    "rtl/edge_gather.sv",
    "rtl/pipe_core.sv",
    "rtl/edge_prepare.sv",
    "rtl/edge_select.sv",
    "rtl/pred_control.sv",
    "rtl/pred_filter.sv",
    "rtl/recon.sv",
    "rtl/pipe_egress.sv",
    "rtl/pipe_line.sv",
    "rtl/pipe_line_store.sv",
    "rtl/pipe_line_fetch.sv",
    "rtl/ipr_sram_line.sv",
    "rtl/ipr_sram_edge.sv",
    "rtl/ipr_clock_gate.sv"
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
    "top": "ipr_tb",
    "files": [
      "rtl/dispatch_matrix.sv",
      "rtl/dispatch_overlap.sv",
      "rtl/ipr_clamp.sv",
      "rtl/ipr_core_regs.sv",
      "rtl/ipr_crossbar.sv",
      "rtl/ipr_dispatch.sv",
      "rtl/ipr_merge.sv",
      "rtl/ipr_power.sv",
      "rtl/ipr_ring_bridge.sv",
      "rtl/ipr_ring_node.sv",
      "rtl/ipr_round_robin.sv",
      "rtl/ipr_skid.sv",
      "rtl/ipr_sync.sv",
      "rtl/ipr_top.sv",
      "tb/ipr_tb_pkg.sv",
      "tb/ipr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_pipe0",
    "plusargs": [
      "+test=workload",
      "+test=modes",
      "+test=random",
      "+test=ctu128",
      "+test=loop",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=power",
      "+test=backpressure",
      "+test=line",
      "+test=dependency",
      "+test=offsets"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ipr_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ipr_pipe_settings.tcl",
    "sdc": [
      "constraints/ipr_pipe.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
