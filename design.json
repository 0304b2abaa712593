{
  "top": "hbmc_top",
  "files": [
    "rtl/common/hbmc_pkg.sv",
    "rtl/common/hbmc_clock_gate.sv",
    "rtl/common/hbmc_reset_sync.sv",
    "rtl/common/hbmc_sram_128x64.sv",
    "rtl/slice/hbmc_bank_queue.sv",
    "rtl/slice/hbmc_dfi.sv",
    "rtl/slice/hbmc_refresh.sv",
    "rtl/slice/hbmc_reorder.sv",
    "rtl/slice/hbmc_sched.sv",
    "rtl/slice/hbmc_wbuf.sv",
    "rtl/slice/hbmc_slice.sv",
    "rtl/top/hbmc_axi_regs.sv",
    "rtl/top/hbmc_alloc.sv",
    "rtl/top/hbmc_freelist.sv",
    "rtl/top/hbmc_credit.sv",
    "rtl/top/hbmc_wr_xbar.sv",
    "rtl/top/hbmc_rd_gather.sv",
    "rtl/top/hbmc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "aclk",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hbmc_tb",
    "files": [
      "sim/fakeregfile_128x64.sv",
      "model/hbmc_ref_model.sv",
      "tb/hbmc_tb_pkg.sv",
      "tb/hbmc_tb_axi.sv",
      "tb/hbmc_tb_hbm3_check.sv",
      "tb/hbmc_tb_phy.sv",
      "tb/hbmc_tb_slice_check.sv",
      "tb/hbmc_tb_tm.sv",
      "tb/hbmc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=backpressure",
      "+test=fill_order",
      "+test=collide",
      "+test=refresh",
      "+test=single",
      "+test=regs",
      "+test=full",
      "+test=turnaround",
      "+test=stress +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hbmc_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "hbmc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hbmc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_cycles_per_cell",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
