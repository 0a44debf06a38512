{
  "top": "trn_channel",
  "files": [
    "rtl/trn_pkg.sv",
    "rtl/trn_clock_gate.sv",
    "rtl/trn_sram_256x64.sv",
    "rtl/trn_sparse_adder.sv",
    "rtl/trn_prbs_source.sv",
    "rtl/trn_compare_lane.sv",
    "rtl/trn_pass_map.sv",
    "rtl/trn_channel_regs.sv",
    "rtl/trn_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "trn_top_tb",
    "files": [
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
      "rtl/trn_top.sv",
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
    "instance": "dut.u_channel0",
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
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/trn_channel/config.mk",
    "sdc": [
      "constraints/trn_channel/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Improved Fault Tolerant Sparse Kogge Stone Adder"
    ]
  }
}