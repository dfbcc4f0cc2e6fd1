{
  "top": "nampa_pbc",
  "files": [
    "rtl/pbc_pkg.sv",
    "rtl/pbc_sync.sv",
    "rtl/pbc_reset_sync.sv",
    "rtl/pbc_clock_gate.sv",
    "rtl/pbc_sram_64x256.sv",
    "rtl/pbc_sram_128x64.sv",
    "rtl/pbc_rf_128x64.sv",
    "rtl/pbc_regs.sv",
    "rtl/pbc_cdc.sv",
    "rtl/pbc_ingress.sv",
    "rtl/pbc_union.sv",
    "rtl/pbc_frame_alloc.sv",
    "rtl/pbc_prefix_sum.sv",
    "rtl/pbc_broadcast.sv",
    "rtl/pbc_lane.sv",
    "rtl/pbc_gather.sv",
    "rtl/pbc_arbiter.sv",
    "rtl/nampa_pbc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "nampa_pbc_tb",
    "files": [
      "model/pbc_model_pkg.sv",
      "tb/pbc_tb_pkg.sv",
      "tb/pbc_stream_source.sv",
      "tb/pbc_stream_sink.sv",
      "tb/pbc_ahb_master.sv",
      "tb/pbc_ahb_checker.sv",
      "tb/pbc_port_checker.sv",
      "tb/pbc_feedthrough_checker.sv",
      "tb/nampa_pbc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 2,
    "plusargs": [
      "+test=workload",
      "+test=saturate",
      "+test=random,slow_writer +seed=24 +slow_seed=101",
      "+test=random +seed=2 +stall=60 +ready=40",
      "+test=backpressure,slow_writer +seed=3 +slow_seed=102",
      "+test=malformed",
      "+test=ahb,feedthrough",
      "+test=core_reset,walker_reset,core_reset_writes",
      "+test=hresetn,hresetn_pulses",
      "+test=restart,capture_race",
      "+test=shapes,one_column",
      "+test=frames"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pbc_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
