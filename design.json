{
  "top": "slaney_bnr",
  "files": [
    "rtl/bnr_pkg.sv",
    "rtl/bnr_apb_regs.sv",
    "rtl/bnr_axis_in.sv",
    "rtl/bnr_axis_out.sv",
    "rtl/bnr_clock_gate.sv",
    "rtl/bnr_clock_mux.sv",
    "rtl/bnr_core_regs.sv",
    "rtl/bnr_dct_col.sv",
    "rtl/bnr_dct_row.sv",
    "rtl/bnr_delay.sv",
    "rtl/bnr_edge_filter.sv",
    "rtl/bnr_filter_h.sv",
    "rtl/bnr_filter_v.sv",
    "rtl/bnr_hist.sv",
    "rtl/bnr_linebuf.sv",
    "rtl/bnr_mbist.sv",
    "rtl/bnr_norm.sv",
    "rtl/bnr_pixel.sv",
    "rtl/bnr_pixel_ctrl.sv",
    "rtl/bnr_qest.sv",
    "rtl/bnr_qest_scorer.sv",
    "rtl/bnr_reset_sync.sv",
    "rtl/bnr_resets.sv",
    "rtl/bnr_sram_dly.sv",
    "rtl/bnr_sram_lbuf.sv",
    "rtl/bnr_sram_regfile.sv",
    "rtl/bnr_sync.sv",
    "rtl/slaney_bnr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "slaney_bnr_tb",
    "files": [
      "tb/slaney_bnr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=stress +seed=3",
      "+test=wide",
      "+test=small",
      "+test=regs",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both +seed=7",
      "+test=bist",
      "+test=bist_fault +stuck=u_hist_bank2:17:1",
      "+test=bist_fault +stuck=u_lbuf_c1:200:0,u_hist_bank2:40:0,u_dct_bank0:2:0,u_dly_bank1:63:1",
      "+test=hist"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bnr_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mb_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}