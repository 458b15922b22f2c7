{
  "top": "ipr_top",
  "files": [
    "rtl/dispatch_matrix.sv",
    "rtl/dispatch_overlap.sv",
    "rtl/edge_gather.sv",
    "rtl/edge_prepare.sv",
    "rtl/edge_select.sv",
    "rtl/ipr_clamp.sv",
    "rtl/ipr_clock_gate.sv",
    "rtl/ipr_core_regs.sv",
    "rtl/ipr_crossbar.sv",
    "rtl/ipr_dispatch.sv",
    "rtl/ipr_input_stage.sv",
    "rtl/ipr_merge.sv",
    "rtl/ipr_pipe.sv",
    "rtl/ipr_power.sv",
    "rtl/ipr_ring_bridge.sv",
    "rtl/ipr_ring_node.sv",
    "rtl/ipr_round_robin.sv",
    "rtl/ipr_skid.sv",
    "rtl/ipr_sram_edge.sv",
    "rtl/ipr_sram_line.sv",
    "rtl/ipr_sync.sv",
    "rtl/ipr_top.sv",
    "rtl/pipe_core.sv",
    "rtl/pipe_egress.sv",
    "rtl/pipe_horizon.sv",
    "rtl/pipe_ingress.sv",
    "rtl/pipe_line.sv",
    "rtl/pipe_line_fetch.sv",
    "rtl/pipe_line_store.sv",
    "rtl/pred_control.sv",
    "rtl/pred_filter.sv",
    "rtl/recon.sv"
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
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ipr_tb",
    "files": [
      "tb/ipr_tb_pkg.sv",
      "tb/ipr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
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
    "fakeram7_128x64",
    "ipr_pipe"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ipr_top_settings.tcl",
    "sdc": [
      "constraints/ipr_top.sdc"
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
