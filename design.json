{
  "top": "rwv_top",
  "files": [
    "rtl/rwv_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/rst_sync.sv",
    "rtl/clk_gate.sv",
    "rtl/sram_2p512x32.sv",
    "rtl/sram_1p256x64.sv",
    "rtl/lms_chan.sv",
    "rtl/rec_log.sv",
    "rtl/rwv_part.sv",
    "rtl/rd_port.sv",
    "rtl/wr_port.sv",
    "rtl/hist_bank.sv",
    "rtl/corr.sv",
    "rtl/gate_ctl.sv",
    "rtl/ring_node.sv",
    "rtl/reg_master.sv",
    "rtl/rec_merge.sv",
    "rtl/rwv_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rwv_tb",
    "files": [
      "tb/rwv_model.sv",
      "tb/rwv_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=1",
      "+test=writes",
      "+test=stall",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both +seed=2",
      "+test=acquire",
      "+test=edges",
      "+test=random +seed=3",
      "+test=logfull"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rwv_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "rwv_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rwv_top/config.mk",
    "sdc": [
      "constraints/rwv_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
