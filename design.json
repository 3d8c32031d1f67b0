{
  "top": "atu",
  "files": [
    "rtl/atu_pkg.sv",
    "rtl/atu_axi_slave.sv",
    "rtl/atu_bank_ram.sv",
    "rtl/atu_clock_gate.sv",
    "rtl/atu_counters.sv",
    "rtl/atu_fp_add.sv",
    "rtl/atu_lane.sv",
    "rtl/atu_lane_alu.sv",
    "rtl/atu_leading_zeros.sv",
    "rtl/atu_mbist_ctrl.sv",
    "rtl/atu_queue_ram.sv",
    "rtl/atu_reset_ctrl.sv",
    "rtl/atu_sync.sv",
    "rtl/atu_tag_ram.sv",
    "rtl/atu_tap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "axi_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": null,
  "spec": "doc/plan.rst",
  "model": "model/",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/atu_func.sdc"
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
