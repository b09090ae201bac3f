{
  "top": "adu_top",
  "files": [
    "rtl/adu_pkg.sv",
    "rtl/lib/adu_clk_gate.sv",
    "rtl/lib/adu_rf_128x64.sv",
    "rtl/lib/adu_sram_256x64.sv",
    "rtl/lib/adu_sync.sv",
    "rtl/lib/adu_rst_sync.sv",
    "rtl/chan/chan_rrpick.sv",
    "rtl/chan/chan_queue.sv",
    "rtl/chan/chan_order.sv",
    "rtl/chan/chan_bankq.sv",
    "rtl/chan/chan_issue.sv",
    "rtl/chan/chan_in.sv",
    "rtl/chan/chan_map.sv",
    "rtl/chan/chan_cfg.sv",
    "rtl/chan/chan_done.sv",
    "rtl/chan/adu_chan.sv",
    "rtl/top/adu_port.sv",
    "rtl/top/adu_walker.sv",
    "rtl/top/adu_xbar.sv",
    "rtl/top/adu_flight.sv",
    "rtl/top/adu_barrier.sv",
    "rtl/top/adu_cpl.sv",
    "rtl/top/adu_ahb.sv",
    "rtl/top/adu_cfg.sv",
    "rtl/top/adu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ctl_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "fab_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "ctl_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "adu_tb",
    "files": [
      "tb/adu_ref_pkg.sv",
      "tb/adu_link_pkg.sv",
      "tb/adu_port_pkg.sv",
      "tb/adu_ahb_master.sv",
      "tb/adu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=registers",
      "+test=credits",
      "+test=ordering",
      "+test=passlimit",
      "+test=allchannel",
      "+test=reset_ctl",
      "+test=reset_fab",
      "+test=reset_both",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/adu_ref_pkg.sv",
  "macros": [
    "adu_chan",
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/adu_top/setup.tcl",
    "sdc": [
      "constraints/adu_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cmd_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}
