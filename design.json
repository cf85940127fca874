{
  "top": "piddock_tdm",
  "files": [
    "rtl/tdm_sync.v",
    "rtl/tdm_reset_sync.v",
    "rtl/tdm_clock_gate.v",
    "rtl/tdm_align.v",
    "rtl/tdm_ahb_slave.v",
    "rtl/tdm_regs.v",
    "rtl/tdm_ahb.v",
    "rtl/tdm_cable.v",
    "rtl/tdm_rx.v",
    "rtl/tdm_commit.v",
    "rtl/tdm_capture_bank.v",
    "rtl/tdm_sched_mem.v",
    "rtl/tdm_sequencer.v",
    "rtl/tdm_crossbar.v",
    "rtl/tdm_tx.v",
    "rtl/piddock_tdm.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "fab_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tdm_tb",
    "files": [
      "tb/tdm_model.sv",
      "tb/tdm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=interchange",
      "+test=conflict",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=align+acquire+stopped_stray+grid_edges",
      "+test=ratios",
      "+test=pages",
      "+test=regs+capture+ratio_stop",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/tdm_model.sv",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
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
