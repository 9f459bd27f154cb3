{
  "top": "fbcd",
  "files": [
    "build/fbcd_1_7/src/rtl/fbcd_clock_gate.sv",
    "build/fbcd_1_7/src/rtl/fbcd_sync.sv",
    "build/fbcd_1_7/src/rtl/fbcd_reset_sync.sv",
    "build/fbcd_1_7/src/rtl/fbcd_fifo.sv",
    "build/fbcd_1_7/src/rtl/fbcd_tag_ram.sv",
    "build/fbcd_1_7/src/rtl/fbcd_rf64.sv",
    "build/fbcd_1_7/src/rtl/fbcd_rf128.sv",
    "build/fbcd_1_7/src/rtl/fbcd_req.sv",
    "build/fbcd_1_7/src/rtl/fbcd_cfg.sv",
    "build/fbcd_1_7/src/rtl/fbcd_hdr.sv",
    "build/fbcd_1_7/src/rtl/fbcd_stage.sv",
    "build/fbcd_1_7/src/rtl/fbcd_fetch.sv",
    "build/fbcd_1_7/src/rtl/fbcd_axi.sv",
    "build/fbcd_1_7/src/rtl/fbcd_dispatch.sv",
    "build/fbcd_1_7/src/rtl/fbcd_lane_unpack.sv",
    "build/fbcd_1_7/src/rtl/fbcd_lane_channel.sv",
    "build/fbcd_1_7/src/rtl/fbcd_lane_recon.sv",
    "build/fbcd_1_7/src/rtl/fbcd_lane.sv",
    "build/fbcd_1_7/src/rtl/fbcd_tbuf.sv",
    "build/fbcd_1_7/src/rtl/fbcd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "aclk",
      "period_ns": 1.666,
      "target_ns": 1.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "arst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fbcd_tb",
    "files": [
      "build/fbcd_1_7/src/tb/fbcd_ref_pkg.sv",
      "build/fbcd_1_7/src/tb/fbcd_tb_pkg.sv",
      "build/fbcd_1_7/src/tb/fbcd_axi_memory.sv",
      "build/fbcd_1_7/src/tb/fbcd_axi_monitor.sv",
      "build/fbcd_1_7/src/tb/fbcd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=wholetile",
      "+test=traffic +seed=1",
      "+test=backpressure +seed=2",
      "+test=cases +cases=badlen,boundary,modes,ratio2,surplus,ways,widths,chunks,unequal,pages",
      "+test=directed",
      "+test=errors",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=resets +seed=4 +verilator+rand+reset+2 +verilator+seed+12",
      "+test=resets +seed=5 +verilator+rand+reset+2 +verilator+seed+420"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/fbcd_1_7/src/model/fbcd_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/fbcd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decode_mpixel_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
