{
  "top": "trn_top",
  "files": [
    "rtl/trn_pkg.sv",
    "rtl/trn_clock_gate.sv",
    "rtl/trn_sram_256x64.sv",
    "rtl/trn_sparse_adder.sv",
    "rtl/trn_prbs_source.sv",
    "rtl/trn_compare_lane.sv",
    "rtl/trn_pass_map.sv",
    "rtl/trn_channel_regs.sv",
    "rtl/trn_channel.sv",
    "rtl/trn_sync.sv",
    "rtl/trn_reset_sync.sv",
    "rtl/trn_async_fifo.sv",
    "rtl/trn_mgmt_framer.sv",
    "rtl/trn_packet_engine.sv",
    "rtl/trn_mgmt.sv",
    "rtl/trn_sram_256x128.sv",
    "rtl/trn_run_scan.sv",
    "rtl/trn_centering.sv",
    "rtl/trn_results.sv",
    "rtl/trn_apply.sv",
    "rtl/trn_sequencer.sv",
    "rtl/trn_top_regs.sv",
    "rtl/trn_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "mgmt_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trn_top_tb",
    "files": [
      "model/trn_ref_pkg.sv",
      "model/trn_ref_phy.sv",
      "tb/trn_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=read_training",
      "+test=write_training",
      "+test=ranges",
      "+test=reset_core",
      "+test=reset_mgmt",
      "+test=reset_sweep",
      "+test=backpressure",
      "+test=errors",
      "+test=sequence",
      "+test=write_window",
      "+test=read_pattern"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/trn_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "trn_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/trn_top/config.mk",
    "sdc": [
      "constraints/trn_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_point_cycles",
    "claimed": 272
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Improved Fault Tolerant Sparse Kogge Stone Adder"
    ]
  }
}