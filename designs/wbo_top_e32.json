{
  "top": "wbo_top",
  "files": [
    "rtl/wbo_pkg.sv",
    "rtl/wbo_sync.sv",
    "rtl/wbo_clock_gate.sv",
    "rtl/wbo_part_clocks.sv",
    "rtl/wbo_part_ingress.sv",
    "rtl/wbo_part_response.sv",
    "rtl/wbo_part_send.sv",
    "rtl/wbo_part_snoop.sv",
    "rtl/wbo_part_table.sv",
    "rtl/wbo_part_tracker.sv",
    "rtl/wbo_part_writer.sv",
    "rtl/wbo_part.sv",
    "rtl/wbo_line_ram.sv",
    "rtl/wbo_top_apb.sv",
    "rtl/wbo_top_crd_return.sv",
    "rtl/wbo_top_data_arb.sv",
    "rtl/wbo_top_phase.sv",
    "rtl/wbo_top_req_arb.sv",
    "rtl/wbo_top_reset.sv",
    "rtl/wbo_top_rr_arb.sv",
    "rtl/wbo_top_rsp_in.sv",
    "rtl/wbo_top_snoop.sv",
    "rtl/wbo_top_status.sv",
    "rtl/wbo_top.sv"
  ],
  "inc": [],
  "defines": {
    "WBO_ENTRIES": "32"
  },
  "clocks": [
    {
      "port": "clk_link",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "link_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "wbo_tb",
    "files": [
      "tb/wbo_tb.sv"
    ],
    "inc": [],
    "defines": {
      "WBO_ENTRIES": "32"
    },
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stream2",
      "+test=latency",
      "+test=conflicts",
      "+test=responses",
      "+test=limits",
      "+test=errors",
      "+test=resets",
      "+test=entries",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=2 +verilator+seed+6 +verilator+rand+reset+2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/wbo_model.py",
  "macros": [
    "fakeram7_64x256",
    "wbo_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wbo_top/top.mk",
    "sdc": [
      "constraints/wbo_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
