{
  "top": "atu",
  "files": [
    "rtl/atu_pkg.sv",
    "rtl/atu.sv",
    "rtl/atu_axi_slave.sv",
    "rtl/atu_bank_ctrl.sv",
    "rtl/atu_bank_ram.sv",
    "rtl/atu_clock_gate.sv",
    "rtl/atu_counters.sv",
    "rtl/atu_fill.sv",
    "rtl/atu_fp_add.sv",
    "rtl/atu_lane.sv",
    "rtl/atu_lane_alu.sv",
    "rtl/atu_leading_zeros.sv",
    "rtl/atu_line_engine.sv",
    "rtl/atu_mbist_ctrl.sv",
    "rtl/atu_mode_ctrl.sv",
    "rtl/atu_overlap.sv",
    "rtl/atu_queue.sv",
    "rtl/atu_queue_ram.sv",
    "rtl/atu_request_stage.sv",
    "rtl/atu_reset_bypass.sv",
    "rtl/atu_reset_ctrl.sv",
    "rtl/atu_response.sv",
    "rtl/atu_slot_ctrl.sv",
    "rtl/atu_sync.sv",
    "rtl/atu_tag_ctrl.sv",
    "rtl/atu_tag_ram.sv",
    "rtl/atu_tap.sv",
    "rtl/atu_writeback.sv"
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
  "bench": {
    "top": "atu_tb",
    "files": [
      "tb/atu_tb_pkg.sv",
      "tb/atu_tb_l2.sv",
      "tb/atu_tb_axi.sv",
      "tb/atu_tb_tap.sv",
      "tb/atu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=misses",
      "+test=conflicts",
      "+test=core_reset",
      "+test=axi",
      "+test=min_resets",
      "+test=tap",
      "+test=mbist",
      "+test=mbist_repairs +watchdog_us=2000",
      "+test=power_up +tap_reset=tms_after +seed=1 +verilator+rand+reset+2 +verilator+seed+1"
    ]
  },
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
