{
  "top": "isc_lane",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/lane/mac_unit.sv",
    "rtl/lane/mac_array.sv",
    "rtl/lane/tile_fetch.sv",
    "rtl/lane/weight_fetch.sv",
    "rtl/lane/post_process.sv",
    "rtl/lane/layer_sequencer.sv",
    "rtl/lane/row_writer.sv",
    "rtl/lane/result_register.sv",
    "rtl/lane/lane_config.sv",
    "rtl/lane/isc_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833334,
      "target_ns": 0.833334
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "isc_top_tb",
    "files": [
      "rtl/common/reset_tree.sv",
      "rtl/top/row_ingress.sv",
      "rtl/top/dispatcher.sv",
      "rtl/top/crop_broadcast.sv",
      "rtl/top/result_collect.sv",
      "rtl/top/decision.sv",
      "rtl/top/axi_lite_slave.sv",
      "rtl/top/control_regs.sv",
      "rtl/top/isc_top.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/isc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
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
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/isc_lane/config.mk",
    "sdc": [
      "constraints/isc_lane/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
