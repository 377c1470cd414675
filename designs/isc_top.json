{
  "top": "isc_top",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/reset_tree.sv",
    "rtl/lane/mac_unit.sv",
    "rtl/lane/mac_array.sv",
    "rtl/lane/tile_fetch.sv",
    "rtl/lane/weight_fetch.sv",
    "rtl/lane/post_process.sv",
    "rtl/lane/layer_sequencer.sv",
    "rtl/lane/row_writer.sv",
    "rtl/lane/result_register.sv",
    "rtl/lane/lane_config.sv",
    "rtl/lane/isc_lane.sv",
    "rtl/top/row_ingress.sv",
    "rtl/top/dispatcher.sv",
    "rtl/top/crop_broadcast.sv",
    "rtl/top/result_collect.sv",
    "rtl/top/decision.sv",
    "rtl/top/axi_lite_slave.sv",
    "rtl/top/control_regs.sv",
    "rtl/top/isc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833334,
      "target_ns": 0.833334
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 1.666668,
      "target_ns": 1.666668
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "isc_top_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/isc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lanes",
      "+test=burst",
      "+test=rowlast",
      "+test=framing",
      "+test=resets",
      "+test=axi",
      "+test=backpressure",
      "+test=thresholds",
      "+test=classes",
      "+test=cfgreset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/isc_model.py",
  "macros": [
    "fakeram_256x64",
    "isc_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/isc_top/config.mk",
    "sdc": [
      "constraints/isc_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
