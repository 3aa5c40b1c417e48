{
  "top": "frx_context",
  "files": [
    "build/eco/src/rtl/common/frx_pkg.sv",
    "build/eco/src/rtl/common/frx_clock_divider.sv",
    "build/eco/src/rtl/common/frx_clock_gate.sv",
    "build/eco/src/rtl/common/frx_ram_128x64.sv",
    "build/eco/src/rtl/common/frx_reset_sync.sv",
    "build/eco/src/rtl/context/*.sv"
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
    "sync": true
  },
  "bench": {
    "top": "frx_tb",
    "files": [
      "build/eco/src/rtl/gather/*.sv",
      "build/eco/src/rtl/top/frx_top_pkg.sv",
      "build/eco/src/rtl/top/frx_top.sv",
      "build/eco/src/rtl/top/frx_top_arbiter.sv",
      "build/eco/src/rtl/top/frx_top_axil.sv",
      "build/eco/src/rtl/top/frx_top_counters.sv",
      "build/eco/src/rtl/top/frx_top_credit_port.sv",
      "build/eco/src/rtl/top/frx_top_crossbar.sv",
      "build/eco/src/rtl/top/frx_top_lane.sv",
      "build/eco/src/rtl/top/frx_top_merge.sv",
      "build/eco/src/rtl/top/frx_top_payload_port.sv",
      "build/eco/src/rtl/top/frx_top_pull_issue.sv",
      "build/eco/src/rtl/top/frx_top_request_queue.sv",
      "build/eco/src/rtl/top/frx_top_reset.sv",
      "build/eco/src/tb/*.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [],
    "instance": "dut.u_context_0",
    "plusargs": [
      "+test=workload",
      "+test=windows,excepted_handle",
      "+test=forwarding",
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
  "spec": "doc/eco.rst",
  "model": null,
  "macros": [
    "ram_1r1w_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/frx_context/config_eco.mk",
    "sdc": [
      "constraints/frx_context_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
