{
  "top": "frx_top",
  "files": [
    "rtl/common/frx_pkg.sv",
    "rtl/common/frx_clock_divider.sv",
    "rtl/common/frx_clock_gate.sv",
    "rtl/common/frx_ram_128x64.sv",
    "rtl/common/frx_reset_sync.sv",
    "rtl/context/*.sv",
    "rtl/gather/*.sv",
    "rtl/top/frx_top_pkg.sv",
    "rtl/top/frx_top.sv",
    "rtl/top/frx_top_arbiter.sv",
    "rtl/top/frx_top_axil.sv",
    "rtl/top/frx_top_counters.sv",
    "rtl/top/frx_top_credit_port.sv",
    "rtl/top/frx_top_crossbar.sv",
    "rtl/top/frx_top_lane.sv",
    "rtl/top/frx_top_merge.sv",
    "rtl/top/frx_top_payload_port.sv",
    "rtl/top/frx_top_pull_issue.sv",
    "rtl/top/frx_top_request_queue.sv",
    "rtl/top/frx_top_reset.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "frx_tb",
    "files": [
      "tb/frx_model_pkg.sv",
      "tb/frx_stimulus_pkg.sv",
      "tb/frx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=windows,excepted_handle",
      "+test=forwarding,handle_fill",
      "+test=reuse",
      "+test=coverage,hole,posted_duplicate,partial_word",
      "+test=exhaustion",
      "+test=reset_order,resets",
      "+test=strips,egress_rate",
      "+test=backpressure,completion_storm",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "ram_1r1w_128x64",
    "frx_context",
    "frx_gather"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/frx_top/config.mk",
    "sdc": [
      "constraints/frx_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
