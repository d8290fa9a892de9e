{
  "top": "pimc_top",
  "files": [
    "rtl/pimc_config.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_bit.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/product_pair.sv",
    "rtl/cordic.sv",
    "rtl/nco_phasor.sv",
    "rtl/nco.sv",
    "rtl/threshold_bank.sv",
    "rtl/fir_bank.sv",
    "rtl/canceller.sv",
    "rtl/lane_receiver.sv",
    "rtl/elastic_buffer.sv",
    "rtl/tx_delay_line.sv",
    "rtl/coef_store.sv",
    "rtl/capture_buffer.sv",
    "rtl/branch_memory_port.sv",
    "rtl/pimc_branch.sv",
    "rtl/lane_deskew.sv",
    "rtl/axi_regs.sv",
    "rtl/io_staging.sv",
    "rtl/lms_updater.sv",
    "rtl/pimc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.2338,
      "target_ns": 7.2338
    },
    {
      "port": "cfg_clk",
      "period_ns": 14.4676,
      "target_ns": 14.4676
    },
    {
      "port": "lane_clk0",
      "period_ns": 32.5521,
      "target_ns": 32.5521
    },
    {
      "port": "lane_clk1",
      "period_ns": 32.5521,
      "target_ns": 32.5521
    },
    {
      "port": "lane_clk2",
      "period_ns": 32.5521,
      "target_ns": 32.5521
    },
    {
      "port": "lane_clk3",
      "period_ns": 32.5521,
      "target_ns": 32.5521
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst3_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pimc_tb",
    "files": [
      "tb/pimc_tb_pkg.sv",
      "tb/pimc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=restarts +seed=2",
      "+test=resets +seed=3",
      "+test=reset_sweep +seed=4",
      "+test=collisions +seed=5",
      "+test=lms +seed=6",
      "+test=switches +seed=7",
      "+test=txphase +seed=8",
      "+test=lane +seed=9",
      "+test=registers +seed=10",
      "+test=scramble +seed=11",
      "+test=overflow +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pimc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "pimc_branch"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pimc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
